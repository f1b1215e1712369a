signoff-3: one uninterrupted clean run, synthesis to verdict
============================================================

``make signoff`` (eight threads) in a clean clone of 659a0bd with an empty build folder, started at 20:57 UTC and ended at 00:23 UTC. It ran as one command without a stop or a restart: 12,364 s (3 h 26 min) in all, of which the flow stages took 9,490 s (route-3: runs/route-3.rst), and the views, the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side took the remaining 2,874 s. The bench workload drew 145.0 mW.

::

   SIGNOFF FAIL ndec (not signed off): 23 passed; failed: rtl, crossings, slack, clocks, rebuilt;
     open: electrical; not applicable: lock, frozen, levels, faults, record

Four of the five failures are configuration that the run itself made stale. The rtl and slack checks pass every measured item and fail only because their pending rows from signoff-2 no longer cover a failure. The crossings entry named two pointer bits that the keep attribute of 659a0bd turned back into their own Gray flops. The committed views were route-2's. a8a3c42 removes the two rows, drops the two names and commits route-3's views. On that commit ``signoff run signoff/ndec.toml --only crossings,rtl,slack,rebuilt`` on the same build passed all four checks (rebuilt 4 of 4, crossings 6 of 6, rtl 6 of 6, slack 42 of 42). With the clocks row of 169ef04, ``--only clocks,electrical`` leaves both open, with the figures below.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - design, size, structure, equiv
     - PASS
     - 65,731 synthesized cells, 10,205 registers
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items, 1,348 cycles for a rate-1/2 codeword; 99.14% lines, 98.91% branches; 29 of 30 and 18 of 20 mutants (survivors 2, 98 and 107, runs/mutants-3.rst); 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs
     - PASS
     - 0 router violations; 12 of 12 LVS items
   * - drc
     - PASS
     - 0 violations, 2,689 s (density not checked; the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions, power, ir
     - PASS
     - 145.0 mW; IR drop 0.045%
   * - rtl
     - FAIL, 6 of 7 items
     - every register's next state matches the RTL (signoff-2: 214 differed); the failing item is the stale pending row
   * - slack
     - FAIL, 42 of 43 items
     - setup +0.489 ns (func, ss), hold +0.029 ns (func, ff); the failing item is the stale pending row
   * - crossings
     - FAIL, 5 of 6 items
     - the FIFO entry named ``write_pointer[4]`` and ``read_pointer[4]``, which no longer cross
   * - clocks
     - FAIL, 20 of 22 items
     - 10 of 10,205 register clock pins over 150 ps at tt, worst 154.29 ps (``u_ldpc/g_lane[0].u_lane/app_new[7]``); port skew 0.291 ns
   * - electrical
     - OPEN, 17 of 19 items
     - 86 SRAM address and mask pins over 0.04 ns, worst 0.0435 ns (``u_ldpc/u_app0/u_macro/addr1[7]``); no logic net over its slew, capacitance or fanout limit
   * - rebuilt
     - FAIL, 0 of 4 items
     - views/ held route-2's views at the run's commit
   * - lock
     - N/A
     - no locked limits beside the clone; CI and the main checkout compare them

Worst setup path at ss (func), +0.489 ns, from ``u_ldpc/u_ctrl/u_scoreboard/next_set`` to ``u_ldpc/u_ctrl/u_scoreboard/countdown[93]``, through the scoreboard's select buffers and the controller's read-edge logic:

::

   14.4375   data arrival time
   14.9268   data required time
    0.4892   slack (MET)

Worst hold path at ff (func), +0.029 ns, from ``u_ldpc/u_message/payload[2][4]`` to ``u_ldpc/g_lane[1].u_lane/check_new[2]``. The message-ready port paths that failed by 0.287 ns in signoff-2 now have margin. The routing stage's setup repair after its electrical passes resized ten cells (runs/route-3.rst).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_cells
     - PASS: 65,741 synthesized cells and 119,189 final cells, none excluded
   * - scripts/check_floorplan.tcl, scripts/check_targets.tcl
     - PASS: 45.97%, aspect 1.600; pin sides, orientations, chains, layers
   * - scripts/xprop_check
     - PASS on the RTL, the synthesized and the final netlist
   * - scripts/scan_shift
     - PASS: 10 chains, 10,205 flops
   * - scripts/check_clock
     - FAIL: latency over 3.5 ns at ss and core_clk skew over 0.6 ns at ss (table below)
   * - scripts/check_hold_share.tcl
     - PASS: 49 hold buffers, 0.08% of cell area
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
     - 3.319 to 4.036, skew 0.717
     - 1.817 to 2.241, skew 0.424
     - 1.197 to 1.474, skew 0.278
   * - ctl_clk
     - 3.643 to 3.734, skew 0.091
     - 2.040 to 2.095, skew 0.055
     - 1.363 to 1.401, skew 0.038
   * - sym_clk
     - 1.959 to 2.046, skew 0.087
     - 1.098 to 1.148, skew 0.050
     - 0.743 to 0.778, skew 0.035

Against signoff-2, setup and the rtl check are closed, and the run is one uninterrupted command. Two clock figures got worse on the new placement. The core_clk skew at ss rose from 0.585 to 0.717 ns, because the earliest sinks (the Viterbi trellis) came out 0.37 ns earlier on the extracted layout than the clock-tree stage estimated, and the taps are balanced on those estimates. Ten clock pins of the LDPC gated clock went over 150 ps at tt. They are all the flops of one clkbuf_8 leaf (``core_clk_gate_u_ldpc_gated_clk_1_tap_1_5_4``), whose net also carries a post-route antenna diode, and the driver's own output slew is 153.9 ps, so the leaf's load, sized on placement estimates, is too large for a clkbuf_8. Neither was repaired on the routed tree. Still open: the latency, the skew, those ten clock pins and the SRAM pin slew. Not checked: metal density, the SRAMs' insides (the kit's black boxes) and IR drop with real bump positions.
