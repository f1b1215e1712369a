signoff-6: sign-off of route-6
==============================

The sign-off half of the ``make signoff`` of route-6 (runs/route-6.rst): the views, the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side. The whole command took 13,596 s (3 h 47 min), of which 10,303 s for the flow stages. A CI run (ci-9) and two trials at three and four threads ran beside the routing stage.

::

   SIGNOFF FAIL ndec (not signed off): 28 passed; failed: rebuilt; open: electrical;
     not applicable: frozen, levels, faults, record

rebuilt failed on all six views because views/ still held route-4's, which the committed files of that run could not rebuild on a new layout. The views that this run built are recorded below but are not committed, because f6b9585 changes the ECO after it (signoff-7).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock
     - PASS, 2 of 2 items
     - 
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 65,731 synthesized cells; the netlist with 97 clock gates where the RTL has five is equivalent, and every register's next state matches
   * - bench, coverage, mutants, gatesim
     - PASS
     - 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs, drc
     - PASS
     - DRC 0 violations in 2,777 s of the run (density not checked, the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions, clocks
     - PASS
     - every register clock pin within 150 ps at tt
   * - power, ir
     - PASS
     - 150.5 mW; IR drop 0.05% (0.96 mV worst), now with the rails of the notch rows in the grid
   * - slack
     - PASS, 42 of 42 items
     - setup +0.354 ns (func, ss), hold +0.028 ns (func, ff)
   * - electrical
     - OPEN, 17 of 19 items
     - 14 SRAM pins over 0.04 ns in each mode, worst 0.04152 ns (``u_ldpc/u_chk2/u_macro/addr1[7]``), then 0.04066 ns (``u_ldpc/u_chk2/u_macro/addr0[0]``); route-4: 86 pins, 0.04347 ns
   * - rebuilt
     - FAIL, 0 of 6 items
     - views/ held route-4's views
   * - goals
     - PASS, 3 of 3 items
     -

Own checks
----------

check_cells (119,774 final cells, none excluded), check_floorplan, check_targets, xprop_check on three netlists, scan_shift (10 chains, 10,205 flops) and check_hold_share (85 buffers, 0.14%) pass, and each of the 16 planted faults is caught, the halo gap among them. scripts/check_clock fails on skew alone:

.. list-table::
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - 2.769 to 3.426, skew 0.657
     - 1.537 to 1.942, skew 0.405
     - 1.018 to 1.281, skew 0.264
   * - ctl_clk
     - 2.881 to 3.054, skew 0.173
     - 1.626 to 1.719, skew 0.092
     - 1.083 to 1.145, skew 0.061
   * - sym_clk
     - 1.748 to 1.860, skew 0.112
     - 0.965 to 1.031, skew 0.066
     - 0.646 to 0.687, skew 0.041

Shift mode gives the same figures. The latency limit of 3.5 ns from the pin holds at every corner for the first time, with 0.074 ns to spare on core_clk at ss (route-4: 3.775 ns). The skew of core_clk at ss is 0.657 ns, from ``u_out/memory[3][9]`` to ``u_has/page_ready``, over the 0.6 ns limit. The cause is in runs/route-6.rst.

``signoff run --release`` was not run, because rebuilt failed, an item is pending and check_clock fails.
