signoff-4: the clean run with the clock ECO, synthesis to verdict
=================================================================

``make signoff`` (eight threads) in a clean clone of 8e62fa8 with an empty build folder, started at 02:55 UTC and ended at 05:58 UTC. It ran as one command without a stop or a restart: 11,031 s (3 h 4 min) in all, of which the flow stages took 8,413 s (route-4: runs/route-4.rst), and the views, the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side took the remaining 2,618 s. The bench workload drew 145.2 mW. This is the release run of release 1.0 at 8e62fa8. The block is released not signed off, and ``signoff run signoff/ndec.toml --release`` was skipped, because the electrical item is pending and scripts/check_clock fails on latency.

::

   SIGNOFF OPEN ndec (not signed off): 28 passed; open: electrical;
     not applicable: lock, frozen, levels, faults, record

Every check passes except the electrical check. Its two failing items are the SRAM address and mask pins in the two modes, and they stand in the pending list. Against signoff-3, the clock ECO closed the clocks check (the ten tt clock pins) and the core_clk skew of scripts/check_clock. The committed views equal the ones the run built, so the rebuilt check passes without a later fix.

Sign-off checks
---------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 65,731 synthesized cells, 10,205 registers; every register's next state matches the RTL
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items, 1,348 cycles for a rate-1/2 codeword; 29 of 30 and 18 of 20 mutants (survivors 2, 98 and 107, runs/mutants-3.rst); 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs
     - PASS
     - 0 router violations; 12 of 12 LVS items
   * - drc
     - PASS
     - 0 violations, 2,436 s (density not checked; the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions, power, ir
     - PASS
     - 145.2 mW; IR drop 0.045%
   * - slack
     - PASS, 42 of 42 items
     - setup +0.489 ns (func, ss), hold +0.030 ns (func, ff)
   * - clocks
     - PASS, 22 of 22 items
     - every register clock pin within 150 ps at tt, worst 140.97 ps (``u_ldpc/u_ctrl/output_pause``; signoff-3: 10 over, worst 154.29 ps); port skew 0.276 ns
   * - electrical
     - OPEN, 17 of 19 items
     - 86 SRAM address and mask pins over 0.04 ns, worst 0.0435 ns (``u_ldpc/u_app0/u_macro/addr1[7]``); no logic net over its slew, capacitance or fanout limit
   * - rebuilt
     - PASS, 4 of 4 items
     - the built LEF and Liberty are byte for byte the committed ones
   * - lock, frozen, levels, faults, record
     - N/A
     - no locked limits beside the clone (CI and the main checkout compare them); record wrote the run's 14 figures to runs/signoff.csv

Worst setup path at ss (func), +0.489 ns, from ``u_ldpc/u_ctrl/u_scoreboard/next_set`` to ``u_ldpc/u_ctrl/u_scoreboard/countdown[93]``, as on signoff-3:

::

   14.4373   data arrival time
   14.9265   data required time
    0.4893   slack (MET)

Worst hold path at ff (func), +0.030 ns, from ``u_ldpc/u_message/payload[2][4]`` to ``u_ldpc/g_lane[1].u_lane/check_new[2]``, as on signoff-3:

::

   1.4277   data arrival time
   1.3981   data required time
   0.0296   slack (MET)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_cells
     - PASS: 65,741 synthesized cells and 119,319 final cells, none excluded
   * - scripts/check_floorplan.tcl, scripts/check_targets.tcl
     - PASS: 45.97%, aspect 1.600; pin sides, orientations, chains, layers
   * - scripts/xprop_check
     - PASS on the RTL, the synthesized and the final netlist
   * - scripts/scan_shift
     - PASS: 10 chains, 10,205 flops
   * - scripts/check_clock
     - FAIL: core_clk and ctl_clk latency over 3.5 ns at ss (table below); skew within 0.6 ns at every corner
   * - scripts/check_hold_share.tcl
     - PASS: 48 hold buffers, 0.08% of cell area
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
     - 3.475 to 4.035, skew 0.560
     - 1.917 to 2.240, skew 0.324
     - 1.260 to 1.474, skew 0.214
   * - ctl_clk
     - 3.647 to 3.737, skew 0.091
     - 2.042 to 2.097, skew 0.055
     - 1.364 to 1.402, skew 0.038
   * - sym_clk
     - 1.959 to 2.046, skew 0.087
     - 1.098 to 1.148, skew 0.050
     - 0.743 to 0.778, skew 0.035

The ECO lifted the earliest core_clk sinks from 3.319 to 3.475 ns and left the latest at 4.035 ns. Still open: the clock latency at ss, after three tree designs (runs/cts-2.rst, runs/cts-3.rst), and the SRAM pin slew, after three driver designs (DR-13). Not checked: metal density, the SRAMs' insides (the kit's black boxes) and IR drop with real bump positions.
