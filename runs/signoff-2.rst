signoff-2: whole sign-off of the frozen RTL rebuilt from synthesis
=================================================================

``make THREADS=8 signoff`` in a clean clone, at 145.0 mW on the bench's workload, with an empty build folder (route-2: runs/route-2.rst). After the final views, make built the hand-off views and ran the project's own checks and their planted faults beside ``signoff run signoff/ndec.toml -j 8 --record``. The flow stages are those of a2dbe23 and the bench that of 01e1b09. The views, own checks and sign-off command took 4,797 s (80 min) from the end of the final views to the verdict.

::

   SIGNOFF FAIL ndec (not signed off): 24 passed; failed: slack, clocks, rebuilt; open: rtl, electrical;
     not applicable: lock, frozen, levels, faults, record

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - design, size, structure, equiv, crossings
     - PASS
     - 66,488 synthesized cells; equivalence compared with scan_en and scan_mode at 0
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items, 1,348 cycles for a rate-1/2 codeword; 99.14% lines, 98.91% branches; 29 of 30 and 18 of 20 mutants; 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs
     - PASS
     - 0 router violations; 12 of 12 LVS items
   * - drc
     - PASS
     - 0 violations, 3,497 s (density not checked; the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions, power, ir
     - PASS
     -
   * - slack
     - FAIL, 41 of 42 items
     - setup -0.287 ns (func, ss) on 26 of 20,859 endpoints, TNS -4.897 ns; hold +0.046 ns at ff
   * - clocks
     - FAIL, 22 of 23 items
     - every clock-pin slew, skew and port-register item passes (worst clock-pin slew at tt 131.4 ps, skew 0.558 ns, port skew 0.254 ns); the one failure is the pending row from route-1, under which nothing fails any more, now removed
   * - electrical
     - OPEN, 17 of 19 items
     - 91 SRAM address and mask pins over 0.04 ns, worst 0.0437 ns (u_ldpc/u_chk0/u_macro/addr1[6]); no logic net over its slew, capacitance or fanout limit
   * - rtl
     - OPEN, 5 of 6 items
     - 214 of 10,190 registers' next states differ from the RTL (u_vit.acs_first, u_vit.acs_last, u_vit.acs_step and 209 more)
   * - rebuilt
     - ERROR
     - the run's commit had no views/ yet; the views built here are committed at 1764f26, and ``signoff run --only rebuilt`` on that commit passed 4 of 4 items
   * - lock
     - N/A
     - no locked limits beside the clone; CI and the main checkout compare them

Worst setup path at ss (func):

::

   Startpoint: msg_tready (input port clocked by core_clk)
   Endpoint: u_out/msg_tdata[5]$_DFFE_PN0P_
      5.6000    9.3672 ^ input external delay
      0.6932   10.2127 ^ input139/X (sky130_fd_sc_hd__buf_4)
      0.6250   10.8377 ^ u_out/wire2317/X (sky130_fd_sc_hd__buf_8)
      0.6340   11.4717 ^ u_out/wire2547/X (sky130_fd_sc_hd__buf_8)
      ...
      0.7677   13.8855 ^ u_out/_2812_/X (sky130_fd_sc_hd__clkdlybuf4s15_2)
      0.8001   14.6855 ^ u_out/_2814_/X (sky130_fd_sc_hd__buf_2)
     15.0516   data arrival time
     14.7646   data required time
     -0.2870   slack (VIOLATED)

The input budget counts from the mean clock arrival at the port registers (3.77 ns here), and the path crosses from the east pin through two long-wire buffers to a delay cell and a buf_2 that drive ten loads each. The routing stage repaired it to +0.006 ns at global route, then its two electrical passes resized 552 cells and added 192 buffers with no setup repair after them (runs/route-2.rst). The worst hold path at ff has +0.046 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_cells
     - PASS: 66,488 synthesized cells and 119,971 final cells, none excluded
   * - scripts/check_floorplan.tcl, scripts/check_targets.tcl
     - PASS: 46.01%, aspect 1.600; pin sides, orientations, chains, layers
   * - scripts/xprop_check
     - PASS on the RTL, the synthesized and the final netlist
   * - scripts/scan_shift
     - PASS: 10 chains, 10,196 flops
   * - scripts/check_clock
     - FAIL: latency over 3.5 ns at ss (table below)
   * - scripts/check_hold_share.tcl
     - PASS: 47 hold buffers, 0.08% of cell area
   * - planted faults
     - every one of the 14 planted faults caught, each for its planted reason

Clock latency and skew on the extracted layout (scripts/check_clock; shift mode gives the same figures):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - 3.453 to 4.038, skew 0.585
     - 1.907 to 2.221, skew 0.314
     - 1.268 to 1.485, skew 0.218
   * - ctl_clk
     - 3.693 to 3.836, skew 0.143
     - 2.067 to 2.145, skew 0.078
     - 1.373 to 1.425, skew 0.052
   * - sym_clk
     - 1.931 to 2.067, skew 0.136
     - 1.086 to 1.164, skew 0.078
     - 0.733 to 0.783, skew 0.050

Against route-1 the clock-pin slew at typical and every logic net's slew and capacitance now pass, and the register arrays no longer break the rtl check wholesale. The tree itself is no faster (route-1: 3.476 to 3.970 ns), and its skew rose from 0.494 to 0.585 ns, close to the limit. Still open: setup on the message-ready paths, the latency, the SRAM pin slew and 214 registers in the rtl check, whose cause was not found in this session. Not checked: metal density, the SRAMs' insides (the kit's black boxes) and IR drop with real bump positions.
