signoff-11: the sign-off of route-11
====================================

``make signoff`` (eight threads) at ea3bec3 on route-11's build (runs/route-11.rst): every stage up to the hand-off views was kept by its content hash, and the command ran the own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` side by side. It took 4,621 s (77 min), with the ECO of a second build and the scratch-top sessions of views-4 beside it.

::

   SIGNOFF PASS ndec: 30 passed; not applicable: frozen, levels, faults, record

This is the block's first SIGNOFF PASS. The only item that release 1.2 left open, the slew of the SRAM address and mask pins, passes in both modes, and the pending list is empty.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, rebuilt
     - PASS, 2 of 2 and 6 of 6 items
     - the six committed views equal the built ones
   * - design, size, structure, equiv, rtl, crossings
     - PASS
     - 65,731 synthesized cells; the netlist with 97 clock gates is equivalent to the RTL, and every register's next state matches
   * - bench, coverage, mutants, gatesim
     - PASS
     - 17 of 17 items; 99.14% lines, 98.91% branches; 29 of 30 and 18 of 20 mutants; 24 of 24 netlist items
   * - placement, grid, macros, routing, antenna, lvs, drc
     - PASS
     - 0 of 71,662 signal nets open, 0 router violations, DRC 0 violations (density not checked, the macros are the kit's black boxes)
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
     - setup +0.280 ns (func, ss), hold +0.007 ns (func, ff)
   * - electrical
     - PASS, 19 of 19 items
     - worst SRAM pin 0.03986 ns at ss in both modes (``u_ldpc/u_chk1/u_macro/addr1[7]``; route-7: 14 over, 0.04152 ns)
   * - goals
     - PASS, 3 of 3 items
     -

Against route-7 (signoff-7), setup fell from +0.289 to +0.280 ns, on the same kind of path, from ``next_set`` of the LDPC scoreboard to its countdown registers. Its cause was not traced; the ECO routed 27 more nets than route-7's. Hold (+0.007 ns at ff), power and IR drop are unchanged to the digits shown.

Own checks
----------

Every own check passes: check_cells (120,035 final cells, none excluded), check_floorplan, check_targets, xprop_check on three netlists, scan_shift (10 chains, 10,205 flops), check_hold_share (67 buffers, 0.11%) and check_clock. Each of the 16 planted faults is caught. check_clock's table equals route-7's line for line, because the drawing changed no clock net: core_clk reaches 2.924 to 3.422 ns from the pin at ss (0.078 ns inside 3.5 ns) with skew 0.498 ns (0.102 ns inside 0.6 ns).

Margins that route-7 left thin
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - route-7
     - route-11
   * - Hold slack, func, ff
     - >= 0
     - +0.007 ns
     - +0.007 ns
   * - core_clk latency at ss
     - <= 3.5 ns
     - 3.422 ns
     - 3.422 ns
   * - core_clk skew at ss
     - <= 0.6 ns
     - 0.498 ns
     - 0.498 ns
   * - Worst SRAM pin slew at ss
     - <= 0.04 ns
     - 0.04152 ns
     - 0.03986 ns

None of the three moved. The SRAM pin slew is now the thinnest, at 0.14 ps inside its limit.

Release bars
------------

``signoff run signoff/ndec.toml --release -j 7`` then ran on the same build with its own output folder, from the checkout of 12f5a07, whose sign-off inputs differ from ea3bec3 only in runs/signoff.csv as signoff-11 recorded it. It took 4,828 s beside other runs::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ndec: 31 passed; not applicable: frozen, levels, faults

This is not release 1.3. route-11's layout came from two commands on stages kept from route-6, and the release run of 1.3 is one ``make signoff`` from synthesis with an empty build folder, followed by the release bars on its own result. The run above only shows that route-11's layout meets those bars.

Not checked: metal density, the SRAMs' insides (the kit's black boxes), IR drop with real bump positions, and the cells in the notches against the macros' own layout, which the black-box DRC cannot see.
