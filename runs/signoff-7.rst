signoff-7: the sign-off of release 1.2
======================================

The sign-off half of route-7's ``make signoff`` in a clean clone of f6b9585 (runs/route-7.rst): the views, the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side. The command took 6,186 s in all, of which 3,076 s for the ECO and final stages.

::

   SIGNOFF FAIL ndec (not signed off): 28 passed; failed: rebuilt; open: electrical;
     not applicable: frozen, levels, faults, record

rebuilt failed on all six views, because f6b9585 still held release 1.1's. The views that this run built were then committed unchanged (3e0c9e4), and ``signoff run signoff/ndec.toml --only rebuilt --out build/signoff/rebuilt-7`` in a clone of 3e0c9e4 on the same build passed::

   PASS  rebuilt      6 of 6 items passed, 0 s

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
     - 65,731 synthesized cells; the netlist with 97 clock gates is equivalent to the RTL, and every register's next state matches
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items; 99.14% lines, 98.91% branches; 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs, drc
     - PASS
     - DRC 0 violations, 2,608 s (density not checked, the macros are the kit's black boxes)
   * - corners, parasitics, sdc, constrained, exceptions
     - PASS
     - 
   * - clocks
     - PASS, 22 of 22 items
     - worst register clock pin 123.75 ps at tt; port-register skew 0.262 ns at ss
   * - power, ir
     - PASS
     - 151.2 mW, of which 82.1 mW the SRAM macros (estimate); IR drop 0.053% (0.96 mV, VGND)
   * - slack
     - PASS, 42 of 42 items
     - setup +0.289 ns (func, ss), hold +0.007 ns (func, ff)
   * - electrical
     - OPEN, 17 of 19 items
     - 14 SRAM pins over 0.04 ns in each mode, worst 0.04152 ns (``u_ldpc/u_chk2/u_macro/addr1[7]``), then 0.04066 ns (``u_ldpc/u_chk2/u_macro/addr0[0]``)
   * - rebuilt
     - FAIL, 0 of 6 items; PASS 6 of 6 at 3e0c9e4
     - 
   * - goals
     - PASS, 3 of 3 items
     - 

Against release 1.1 (signoff-5), setup fell from +0.489 to +0.289 ns and hold from +0.030 to +0.007 ns, and power rose from 145.2 to 151.2 mW, most of it in the clock network (23.2 mW), which now has 97 gates and 689 pads.

Own checks
----------

Every own check passes: check_cells (120,037 final cells, none excluded), check_floorplan, check_targets, xprop_check on three netlists, scan_shift (10 chains, 10,205 flops), check_hold_share (67 buffers, 0.11%) and check_clock. Each of the 16 planted faults is caught.

.. list-table:: scripts/check_clock, latency from the clock pin
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - core_clk
     - 2.924 to 3.422, skew 0.498
     - 1.601 to 1.939, skew 0.338
     - 1.060 to 1.280, skew 0.220
   * - ctl_clk
     - 2.881 to 3.054, skew 0.173
     - 1.626 to 1.719, skew 0.092
     - 1.083 to 1.145, skew 0.061
   * - sym_clk
     - 1.748 to 1.860, skew 0.112
     - 0.965 to 1.031, skew 0.066
     - 0.646 to 0.687, skew 0.041

Shift mode gives the same figures. The latency has 0.078 ns to spare and the skew 0.102 ns.

``signoff run --release`` was not run, because the electrical item is pending. Release 1.2 is delivered not signed off.

Not checked: metal density, the SRAMs' insides (the kit's black boxes), IR drop with real bump positions, and the cells in the notches against the macros' own layout, which the black-box DRC cannot see (the plan, "SRAM pin drivers", gives the reasons the distance is legal).
