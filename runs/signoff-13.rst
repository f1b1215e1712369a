signoff-13: the release run of 1.3
==================================

``make signoff`` (eight threads) in a clean clone of 6734682, the commit that holds route-11's views, placed where the locked limits are found, with ``build`` linked to an empty folder under /var/cache. It started at 10:59 UTC and ran as one command from synthesis without a stop or a restart: 19,694 s (5 h 28 min) in all. The own checks with their planted faults and ``signoff run signoff/ndec.toml -j 8 --record`` ran side by side after the views, as always.

::

   SIGNOFF PASS ndec: 30 passed; not applicable: frozen, levels, faults, record

This is release 1.3. Its layout, route-13, is route-11's, and it is signed off with nothing pending. Every own check passed, and each of the 16 planted faults was caught. ``--record`` wrote the same figures that signoff-11 had recorded, so runs/signoff.csv did not change.

Stages
------

.. list-table:: Stage times and outputs against the earlier builds
   :header-rows: 1

   * - Stage
     - Seconds
     - route-6 / route-11
     - Outputs
   * - synthesis
     - 139
     - 109
     - netlist equal to route-6's
   * - floorplan, scan, global placement
     - 199, 8, 201
     - 180, 8, 155
     - databases equal to route-6's
   * - placement
     - 646
     - 480
     - database and timing reports equal to route-6's
   * - clock tree
     - 424
     - 260
     - database and tree equal to route-6's; core_clk 3.068 to 3.689 ns at ss, skew 0.620 ns (placement parasitics)
   * - routing
     - 10,386
     - 6,751
     - database, guides and global-route database equal to route-6's; setup +0.165 ns and hold +0.001 ns at global route, 0 router violations
   * - ECO
     - 4,189
     - 5,563
     - database equal to route-11's, SPEF apart from dates; 637 leaves padded with 689 clkbuf_2, 97 of 97 SRAM pin wires drawn and kept, 871 nets rerouted
   * - final views
     - 189
     - 257
     - database, DEF and netlist equal to route-11's, GDS (163,713,766 bytes) and SPEF apart from dates
   * - hand-off views
     - 541
     - not recorded
     - the six committed views, the netlists and the GDS equal to route-11's (GDS and SPEF apart from dates)

For most of the routing stage, two trials at up to three threads (views-6, views-7), a sign-off DRC run with the density deck (density-1) and CI at the lowest priority (ci-11) ran beside it, so routing took 10,386 s against route-6's 6,751 s. The ECO and the sign-off ran with nothing else on the machine but the release bars below.

Repeat
------

Each stage folder was compared file by file with route-6's (synthesis to routing) and route-11's (ECO, final views, hand-off views), logs and timings aside. Every compared file is equal byte for byte, except that the GDS differs only in the dates of its library and cell records (runs/route-12_gds_compare.py) and each SPEF only in its ``*DATE`` line. The six views that the ``rebuilt`` check compares (LEF, three Liberty models, two SDC files) equal the ones committed at 6734682. With route-10 (synthesis to routing) and route-12 (ECO to hand-off views) this is the third time that each stage gave the same result, and the first time in one uninterrupted run.

Sign-off checks
---------------

Every check gave the items and figures of signoff-11. Of the 93 figures in the report only ``rtl_simulation_s``, a run time, differs (8.744 s in signoff-11, 5.773 s here), and the items' texts differ only in the build path.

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
     - 0 router violations, LVS 12 of 12 items, DRC 0 violations (density not checked by this configuration, the macros are the kit's black boxes)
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

Own checks
----------

check_cells (65,741 cells in the synthesized netlist and 120,035 in the final one, none excluded), check_floorplan (45.97%, aspect 1.600), check_targets, xprop_check on the RTL and both netlists, scan_shift (10 chains, 10,205 flops), check_hold_share (67 buffers, 0.11%) and check_clock (18 clocks in 2 modes at 3 corners) passed. check_clock's table equals signoff-11's line for line, with core_clk at 2.924 to 3.422 ns from the pin at ss and skew 0.498 ns.

Release bars
------------

The release run ended SIGNOFF PASS and every own check passed, so the release bars were run. ``signoff run signoff/ndec.toml --release -j 6 --out /var/cache/ndec-rel13-release`` ran from a second clean clone of 6734682, also placed beside the locked limits, with ``build`` linked to the release run's build folder. It was started by a script as soon as the release run's own sign-off command started, and ran beside it, so that both ended within the session. It read the same built files, and its verdict counts only because the release run's own verdict and own checks passed. It took 3,372 s (56 min)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3345 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS ndec: 31 passed; not applicable: frozen, levels, faults

The record bar compares the figures with runs/signoff.csv as committed at 6734682, which holds signoff-11's figures, and all 16 items lie within their 2%.

Not checked
-----------

- Metal density in the release's sign-off (its configuration leaves the density deck out). The deck passed on route-11's GDS, which equals this GDS apart from dates (runs/density-1.rst).
- The SRAMs' insides (the kit's black boxes), IR drop with real bump positions, and the cells in the notches against the macros' own layout.
