signoff-5: the release run of release 1.1
=========================================

``make signoff`` (eight threads) in a clean clone of 074ee44 with an empty build folder, placed where the locked limits are found, as CI's checkout is. It started at 12:39 UTC and ran as one command without a stop or a restart: 15,034 s (4 h 11 min) in all, of which the flow stages (route-5) took 10,929 s, and the views, the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side took the rest. Two trials at four and three threads ran beside it for most of the routing stage, which took 7,842 s against route-4's 5,893 s.

::

   SIGNOFF OPEN ndec (not signed off): 29 passed; open: electrical;
     not applicable: frozen, levels, faults, record

Release 1.1 changes the measure and the hand-off views, not the layout. route-5 repeats route-4 stage by stage: the same placed database byte for byte, the same clock-tree, global-route and ECO lines, and views equal to the ones that 074ee44 committed from route-4's database. The sign-off figures are therefore route-4's. The lock check now compares the project with the locked limits and passes, and the rebuilt check now also compares the delivered SDC of each mode (6 of 6 items).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis, floorplan, scan, global placement, placement
     - 95, 73, 10, 168, 511
     - placed database equal to route-4's
   * - clock tree
     - 337
     - core_clk 3.687 to 4.178 ns, skew 0.492 ns (placement parasitics, with the port's buf_2 delay)
   * - routing
     - 7,842
     - setup +0.156 ns and hold +0.022 ns at global route; 0 violations
   * - ECO
     - 1,742
     - extracted setup +0.490 ns, hold +0.007 ns before repair; 106 leaves padded with 112 clkbuf_2, one leaf split; 154 nets rerouted
   * - final views
     - 148
     - GDS of 162,809,566 bytes

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock
     - PASS, 2 of 2 items
     - the locked limits equal the project's copy
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 65,731 synthesized cells; every register's next state matches the RTL
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items; 2 of 2 mutant items; 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs
     - PASS
     - 12 of 12 LVS items
   * - drc
     - PASS, 3 of 3 items
     - 0 violations, 3,581 s (density not checked; the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions, power, ir
     - PASS
     - 145.2 mW; IR drop 0.045%, with each rail fed over all its met5 pins
   * - slack
     - PASS, 42 of 42 items
     - setup +0.489 ns (func, ss), hold +0.030 ns (func, ff), as on signoff-4
   * - clocks
     - PASS, 22 of 22 items
     - every register clock pin within 150 ps at tt
   * - electrical
     - OPEN, 17 of 19 items
     - 86 SRAM address and mask pins over 0.04 ns in each mode, worst 0.04347 ns (``u_ldpc/u_app0/u_macro/addr1[7]``); no logic net over its slew, capacitance or fanout limit
   * - rebuilt
     - PASS, 6 of 6 items
     - LEF, three Liberty models and two delivered SDC files equal to views/
   * - goals
     - PASS, 3 of 3 items
     -
   * - frozen, levels, faults, record
     - N/A
     - record wrote the run's 14 figures to runs/signoff.csv, equal to signoff-4's

Own checks
----------

Every own check passes except scripts/check_clock: check_cells (65,741 synthesized and 119,319 final cells, none excluded), check_floorplan (45.97%), check_targets, xprop_check on three netlists, scan_shift (10 chains, 10,205 flops) and check_hold_share (48 buffers, 0.08%). Each of the 15 planted faults, the new late sink of the clock check among them, is caught. check_clock now counts latency from the clock pin (runs/measure-1.rst):

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - 3.215 to 3.775, skew 0.560
     - 1.758 to 2.082, skew 0.324
     - 1.144 to 1.358, skew 0.214
   * - ctl_clk
     - 3.496 to 3.587, skew 0.091
     - 1.951 to 2.006, skew 0.055
     - 1.298 to 1.336, skew 0.038
   * - sym_clk
     - 1.701 to 1.789, skew 0.087
     - 0.941 to 0.991, skew 0.050
     - 0.628 to 0.663, skew 0.035

Shift mode gives the same figures. Counted as before, with the port's buf_2 delay, core_clk reaches 4.035 ns and ctl_clk 3.737 ns. At ss, 1,878 core_clk sinks and 448 ctl_clk sinks are over 3.5 ns in each mode, and the latest is ``u_ldpc/g_lane[14].u_lane/queue[4][5]``. The skew margin after the clock ECO stays 0.040 ns.

``signoff run signoff/ndec.toml --release`` was skipped, because the electrical item is pending and check_clock fails on latency. Release 1.1 is delivered not signed off.

Fourth attempts
---------------

Neither fourth attempt is in this release. Both were built as trials beside this run, and their flow changes are kept as diffs against 88a22f0:

- Clock latency: the fourth tree clones every clock gate at its register clusters and gives each region a line of its own (runs/cts-4.rst, runs/cts-4.diff). On route-4's placement it reached 3.482 ns from the pin at global route, with skew 0.846 ns, against about 3.9 ns for the current tree. It was not routed in detail.
- SRAM pin slew: the halo is notched before every pin field and each last inverter sits across its pin (runs/notch-1.rst, runs/notch-1.diff). On its routed layout 17 pins stay over, at up to 0.0415 ns, against 86 at 0.0435 ns. Its ECO stage stopped on DRT-1231, so the layout was not signed off.

Not checked: metal density, the SRAMs' insides (the kit's black boxes) and IR drop with real bump positions.
