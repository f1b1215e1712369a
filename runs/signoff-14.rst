signoff-14: the release run of 1.4
==================================

``make signoff`` (eight threads) in a clean clone of ea29b46, the commit that holds views-8's views, placed where the locked limits are found, with ``build`` linked to an empty folder under /var/cache. It started at 17:46 UTC and ran as one command from synthesis without a stop or a restart: 13,210 s (3 h 40 min) in all. The views were built three stages at a time. The own checks with their planted faults, the new model check among them, and ``signoff run signoff/ndec.toml -j 8 --record`` ran side by side after the views.

::

   SIGNOFF PASS ndec: 30 passed; not applicable: frozen, levels, faults, record

This is release 1.4. Its layout, route-14, is route-11's and route-13's, and it is signed off with nothing pending. The kit's density deck ran with the DRC deck for the first time in a release run, and passed. Every own check passed, and each of the 17 planted faults was caught. ``--record`` wrote the same figures that signoff-13 had recorded, so runs/signoff.csv did not change.

Stages
------

.. list-table:: Stage times and outputs against signoff-13's build
   :header-rows: 1

   * - Stage
     - Seconds
     - signoff-13
     - Outputs
   * - synthesis
     - 78
     - 139
     - netlist equal
   * - floorplan, scan, global placement
     - 142, 5, 110
     - 199, 8, 201
     - databases equal
   * - placement
     - 312
     - 646
     - database and timing reports equal
   * - clock tree
     - 217
     - 424
     - database and tree equal
   * - routing
     - 6,004
     - 10,386
     - database, guides, global-route database and reports equal; 0 router violations
   * - ECO
     - 3,011
     - 4,189
     - database and reports equal, SPEF apart from dates; 97 of 97 SRAM pin wires drawn and kept
   * - final views
     - 145
     - 189
     - database, DEF and netlist equal, GDS and SPEF apart from dates
   * - hand-off views
     - 481 (1,339 in all three at a time)
     - 541
     - the nine committed views equal to ea29b46's; LEF, SDC files, netlists and models equal to views-8's

CI (ci-12, at the lowest priority) and the three-thread sessions of measure-2 shared the cores in the first hour. Routing and the later stages had the machine to themselves but for the release bars at the end, unlike signoff-13's, which shared it with trials and CI.

Repeat
------

Each stage folder was compared file by file with signoff-13's, logs and timings aside. Every compared file is equal byte for byte, except that the GDS differs only in the dates of its library and cell records (runs/route-12_gds_compare.py) and each SPEF only in its ``*DATE`` line. The views stage differs from signoff-13's in the six Liberty models only, which carry the derated checks and the shift mode. They equal views-8's, built with the same flow on signoff-13's database, and the committed ones (``rebuilt``, 9 of 9 items).

Sign-off checks
---------------

Every check gave the items and figures of signoff-13. Of the 93 figures in the report only ``rtl_simulation_s``, a run time, differs (5.773 s in signoff-13, 5.059 s here). The items' texts differ only in the build path, in the DRC deck item, which now names the density deck, and in the three new ``rebuilt`` items of the shift models.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, rebuilt
     - PASS, 2 of 2 and 9 of 9 items
     - the nine committed views equal the built ones
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 65,731 synthesized cells; the netlist with 97 clock gates is equivalent to the RTL, and every register's next state matches
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items; 99.14% lines, 98.91% branches; 29 of 30 and 18 of 20 mutants; 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs
     - PASS
     - 0 router violations, LVS 12 of 12 items (the macros are the kit's black boxes)
   * - drc
     - PASS, 3 of 3 items, 2,676 s
     - 236 KLayout rules and the density deck, 0 markers
   * - corners, parasitics, sdc, constrained, exceptions
     - PASS
     -
   * - clocks
     - PASS, 22 of 22 items
     - worst register clock pin 123.75 ps at tt; port-register skew 0.262 ns at ss
   * - power, ir
     - PASS
     - 151.2 mW, of which 82.1 mW the SRAM macros (estimate); IR drop 0.053%
   * - slack
     - PASS, 42 of 42 items
     - setup +0.280 ns (func, ss), hold +0.007 ns (func, ff)
   * - electrical
     - PASS, 19 of 19 items
     - worst SRAM pin 0.03986 ns at ss in both modes (``u_ldpc/u_chk1/u_macro/addr1[7]``)
   * - goals
     - PASS, 3 of 3 items
     -

The density deck's log gives the clear area of each layer over the whole die. The metal density is 14.8% on li1, 21.8% on met1, 11.0% on met2, 8.0% on met3, 11.0% on met4 and 11.5% on met5, against at most 60% (76% on met5), exactly as density-1 measured on route-11's GDS. The deck has no minimum and no windows.

Own checks
----------

check_cells (65,741 cells in the synthesized netlist and 120,035 in the final one, none excluded), check_floorplan (45.97%, aspect 1.600), check_targets, xprop_check on the RTL and both netlists, scan_shift (10 chains, 10,205 flops), check_hold_share (67 buffers, 0.11%) and check_clock (18 clocks in 2 modes at 3 corners, a table equal to signoff-13's line for line) passed.

check_models compared 4,794 checks in both modes at three corners and passed with the figures of views-8::

   models: 4794 checks compared, the most optimistic +0.000890 ns (func ss_100C_1v60 ctl_rdata[1] setup with derates), limit +0.001000 ns
   models: PASS, 0 failures

Its planted fault, the ss model written without the derates in its checks, was caught::

   caught: models: FAIL func ss_100C_1v60 in ctl_araddr[3] setup with derates +0.595738 ns optimistic

Release bars
------------

The release run ended SIGNOFF PASS and every own check passed, so the release bars were run. ``signoff run signoff/ndec.toml --release -j 6 --out /var/cache/ndec-rel14-release`` ran from a second clean clone of ea29b46, also placed beside the locked limits, with ``build`` linked to the release run's build folder. It was started by hand at 20:46 UTC, five minutes after the release run's own sign-off command, because the script meant to start it took the ``exit $status`` of make's echoed recipe for the end of the run and gave up. It ran beside the sign-off command and read the same built files, and its verdict counts only because the release run's own verdict and own checks passed. It took 3,280 s (55 min)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3278 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ndec: 31 passed; not applicable: frozen, levels, faults

The release bars ran the density deck as well. The record bar compares the figures with runs/signoff.csv as committed at ea29b46, which holds signoff-11's figures, and all 16 items lie within their 2%.

Not checked
-----------

- The SRAMs' insides (the kit's black boxes), IR drop with real bump positions, and the cells in the notches against the macros' own layout.
- The model check's scratch top clocks input budgets from an ideal edge and has no drivers or wires of its own. A top GDS with the block merged has not been through DRC, LVS or an antenna check.
