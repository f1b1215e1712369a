signoff-17: the layout repaired against the diode's true antenna areas
======================================================================

A GDS measurement of release 1.5's layout found 16 nets over the technology LEF's antenna limits, all on met3 or met4, which neither the flow's check_antennas nor the sign-off had reported. The kit's cell LEF gives the pin of sky130_fd_sc_hd__diode_2 an ANTENNAGATEAREA of 0.4347 um2, equal to its diffusion, although the cell's layout has no poly. check_antennas therefore counted every diode as gate area as well as diffusion. A flop's 0.159 um2 scan input behind one diode read at 0.27 of its true ratio, and the repair left such pieces alone.

The kit stage now writes a run-time copy of the cell LEF without that gate area (scripts/restrict_kit.py). The flow reads it in place of the kit's, and the sign-off reads it as ``[platform] lef``, with the SRAMs' run-time LEFs (0.06 um2 on each input pin) under ``[[macro]] lef``. The kit's files are named in full in the Makefile's ``KIT_VIEWS``, because a wildcard read before the kit existed gave a clean build other stage inputs than a later make.

Commands, in a clean clone beside the locked limits with ``build`` linked to an empty folder:

1. ``make final`` on 48b26d0 (6,250 s; the detailed route shared the cores with a rebuild of signoff-15's layout for the comparison below).
2. ``make -j 3 views``, the nine views committed with 48b26d0.
3. ``make signoff`` (every stage and view kept), then the record committed as 366e54d.
4. ``signoff run signoff/ndec.toml --release`` on the same build.
5. ``scripts/check_gds_antennas`` on the GDS of this layout and of signoff-15's, rebuilt from a6128f7.

::

   SIGNOFF PASS ndec: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed, and each of the 17 planted faults was caught. The release bars on the same build ended::

   SIGNOFF PASS ndec: 31 passed; not applicable: frozen, levels, faults

with record 16 of 16 items.

The check on the previous layout
--------------------------------

signoff-15's layout was rebuilt from a6128f7 (163,815,938 bytes of GDS, 251 clock pads and 394 rerouted nets, as signoff-15). With the corrected LEFs, check_antennas on its DEF finds 31 nets over the limit, and the GDS check finds 26. Both list the 12 worst nets of the GDS measurement with the same limits:

.. list-table::
   :header-rows: 1

   * - Gate pin (net)
     - GDS measurement
     - check_antennas, corrected LEF
     - scripts/check_gds_antennas
   * - u_ldpc/u_message/payload[6][12]/SCD (u_has/u_engine/s1_slot[3])
     - 5,299 against 2,774 (met3)
     - 5,249 against 2,774
     - 5,249 against 2,774
   * - u_has/u_engine/rd_addr[2]/SCD (net2054)
     - 4,971 against 2,774
     - 4,959 against 2,774
     - 4,959 against 2,774
   * - u_vit/u_datapath_gate/u_cell_clone_15/GATE (net2224)
     - 5,706 against 3,487
     - 5,543 against 3,487
     - 5,543 against 3,487
   * - u_ldpc/lane_app[121]/D (u_ldpc/read_rotated[121])
     - 5,441 against 4,691
     - 5,404 against 4,691
     - 5,404 against 4,691

The GDS measurement's ratios are 0.2 to 2.9% higher. They come out to the unit if each via's pad is counted apart from the wire it sits on, where both checks here merge them. check_antennas with the kit's LEF reports 0 on the same DEF, and the sign-off's routing check now fails that database (``platform: sky130_fd_sc_hd__diode_2`` differs from platform.lef), so the old masters cannot pass unnoticed. check_antennas' five further nets are SRAM data inputs judged at 0.06 um2. Inside the macro the true gate area of such an input is 0.60 um2, and the GDS check finds none of them near its limit.

The repair
----------

The repair and its margin are unchanged: jumpers and diodes after global routing to 70% of each limit, then up to three rounds of diodes after each detailed route, in the routing and the ECO stage. Counted truly, the diodes mend less, so the rounds insert more of them:

.. list-table::
   :header-rows: 1

   * - Repair
     - signoff-17
     - signoff-15's rebuild
   * - Violations at the first global-route pass
     - 1,649
     - 1,649
   * - Jumpers, diodes
     - 691, 5,858
     - 691, 4,796
   * - Nets over the limit at each check after a detailed route, routing stage and ECO
     - 19, 3, 0; 7, 2, 0
     - 108, 15, 4, 1; 11, 1, 0 (the kit's LEF)
   * - check_antennas at the end (corrected LEF)
     - 0, worst piece 0.700 of its limit
     - 31
   * - scripts/check_gds_antennas
     - PASS, worst piece 0.700 of its limit (met2 and met3)
     - FAIL, 26 nets

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-17
     - signoff-15
   * - Setup slack, func, ss
     - +0.292 ns
     - +0.329 ns
   * - Hold slack, ff
     - +0.047 ns
     - +0.009 ns
   * - core_clk latency and skew at ss (scripts/check_clock)
     - 2.841 to 3.337 ns, 0.495 ns
     - 2.848 to 3.344 ns, 0.496 ns
   * - Worst SRAM address pin slew, ss
     - 0.0398 ns (u_ldpc/u_app0/u_macro/addr1[4])
     - 0.03973 ns
   * - Signal nets, router violations, DRC
     - 71,424, 0, 0 with the density deck
     - 71,414, 0, 0
   * - IR drop
     - 0.051% (VGND)
     - 0.051%
   * - Power, workload at tt
     - 149.7 mW (82.1 mW SRAM)
     - 149.7 mW
   * - Scan flops, hold buffers
     - 10,462, 33 (0.05%)
     - 10,462, 33
   * - Model check, worst of 4,794 checks
     - +0.892 ps (scan_out[1] setup, func, ss)
     - +0.889 ps
   * - Bench, coverage, mutants, gate simulation
     - 17 of 17; 99.14% and 98.91%; 29 of 30 and 18 of 20; 24 of 24
     - the same

Stage times: synthesis 51 s, floorplan 82 s, scan 4 s, global placement 72 s, placement 284 s, clock tree 173 s, routing 4,218 s, ECO 1,252 s, final views 114 s. Everything up to the routing stage's antenna repair equals signoff-15.

The GDS check
-------------

scripts/check_gds_antennas reads the final GDS, with the cells' and SRAMs' own layout, and the DEF for names. For each routing layer it extracts the connections through that layer and the ones below in KLayout, and judges each piece's side area over its gate area (poly over diffusion) against the LEF's limit at the diffusion that the piece joins. It ran in 564 s and is part of ``make signoff`` from this commit as ``own-antennas``. It was seen to fail on signoff-15's layout (26 nets) and on a hand-built layout whose ratios were worked out by hand. ``make check-own-faults`` has no planted input for it, because a failing layout takes a full flow run.

Measured on the SRAMs' own layout, each data, address, mask, chip-select and write-enable input joins 0.60 um2 of gate and each clock 0.22 um2, against the 0.06 um2 of the run-time LEFs, and the worst piece inside a macro is 226 against 400 (clk0 of the 32x512 macro, met3).

Not run or not checked
----------------------

- This is not a release run. The views were committed between ``make final`` and ``make signoff``, and no second build from synthesis was made.
- The GDS check does not judge the macros' supply nets or their pieces that reach no signal pin.
