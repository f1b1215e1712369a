eco1-1: ECO 1 on release 1.4's database
=========================================

ECO 1 changes how the HAS store frees slots (doc/plan.rst, "Functional ECO 1"). This run made the change on the final routed database of release 1.4 and signed it off with signoff/ndec_eco1.toml. The build folder was a copy of signoff-14's (/var/cache/ndec-rel14), so every frozen stage was kept by its input digests, and make built only the ECO's stages: the patched copy of the sources, its synthesis, ``functional_eco``, ``functional_eco_route``, ``eco1_final`` and the hand-off views. The scripts are those of add7ec7. This is a trial on the release's build and not the release run of 1.5.

The patch
---------

eco/has_free_rtl.patch changes two lines of rtl/ndec_has.sv: the free mask is ANDed with ``used_mask`` where it is taken, and the commit is ORed in after the free. eco/has_free_bench.patch changes the model (a free takes ``mask & used`` when it reaches the core, held during a GF run) and adds three parts to the ``+test=has`` run, which keeps the bench at twelve runs:

- a ``HAS_FREE`` of all ones around the store of a page, moved by one or two ctl edges and with the page started 0 to 3 core cycles later, until the store has fallen one cycle before, in and one cycle after the write's cycle at least twice each. The outcome follows from the interface notes alone, and the bench reaches nothing inside the design;
- a held free of all slots during a GF run, with a page stored into slot 3 during the run. The page keeps its ``HAS_USED`` bit and ``HAS_INFO`` entry, and a later run with coefficient 1 on slot 3 returns its data;
- each of the other 31 slots filled during a run of its own with a held free of every empty slot, then one held free of all 32.

The new runs were seen to fail on the release RTL, with the other eleven runs passing (``signoff run --only design,bench`` on a copy with the RTL patch taken back)::

   FAIL  bench        16 of 17 items passed, 351 s
         fail run/test=has: BENCH FAIL, after: ERROR at 1002932.250 ns: HAS_USED 00000000 with HAS_FREE
         accepted 2 ctl edges before the edge that took has_page: the write reached the core no later
         than the store, so the page must be kept in slot 0
   ERROR at 1516807.250 ns: read of 10c gave 00000000, expected 00000008 (mask ffffffff)
   ERROR at 1551707.250 ns: read of 10c gave 00000000, expected 00000009 (mask ffffffff)

All seven trials with the store in the write's cycle failed, and so did the held free and the held fill. On the patched copy the bench passed 17 of 17 with 7.0 s of simulation (4.8 s before), the mutants reached 29 of 30 and 18 of 20, and coverage 99.14% of lines and 98.91% of branches. No drawn mutant fell in the changed lines, so three were edited into a scratch copy by hand (``used_mask`` bits 0 and 17 stuck at 1 in ``free_now``, ``free_held`` bit 9 stuck at 0). The held fill caught all three.

Netlist change and placement
----------------------------

``make eco1-synth`` synthesized the patched copy with the frozen script (65,683 cells, check_cells passes). Hierarchy is kept, and ``ndec_has`` holds the change, but ABC also mapped one other module differently. Only the cones of the 64 flops whose next state changes were carried over, and the equivalence check proves the rest. The ``functional_eco`` stage (flow/functional_eco.tcl, scripts/eco_cones.py) took 181 s::

   functional_eco: 64 registers in the database
   functional_eco: 104 leaves in the database
   functional_eco: 201 cells of the old cones drive nothing once the D pins move
   functional_eco: 174 cells placed on 193 fill cells, at most 2 under one cell
   functional_eco: 201 cells swept and 0 antenna diodes on their nets, 201 nets removed
   functional_eco: new cells at most 17.3 um from their targets, 0 moved by legalisation
   functional_eco: 295 nets changed, 121 of them lost their wire
   functional_eco: worst slack through the cone 6.912 ns setup at ss, 0.240 ns hold at ff
   functional_eco: cells moved 0

All 64 next-state functions of the database equal the new netlist's by truth table, and the release netlists give 64 of 64 different, which shows that the comparison can fail.

Routing
-------

The first placement put each new cell on the fill sites nearest its target, packed against its neighbours. Two ways of holding every other wire then both stopped at 33 router violations: each held net as special wiring (a scratch session from the DEF), and each held net FIXED in the DEF. Every violation was a short or spacing error on met1 between a changed net and a held wire. The held wires ran over fill, and the new cells' pins now lay under them. So the placement now takes the old cones' own sites too, keeps one free site beside each new cell, and skips any site under a held met1 wire. With that, the FIXED session routed the changed nets with 0 violations in four passes.

``functional_eco_route`` (flow/route_changed_nets.tcl, scripts/copy_wires.py) took 938 s. It writes the DEF, marks every wire FIXED, and in a scratch session routes the nets that have no wire. Global routing took only those 295 nets. Two of them broke the antenna rule, and one round of repair_antennas with every cell locked mended them with 10 diodes. The wires and diodes are then copied into the database, and the DEF of the result is compared with the placed DEF net by net::

   functional_eco: 295 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   functional_eco: 2 antenna violations after routing
   functional_eco: 0 antenna violations after repair round 1
   functional_eco: 10 antenna diodes placed on 11 fill cells
   functional_eco: routed 295 nets, 71342 other nets checked unchanged

None of the 97 SRAM pin wires is among the changed nets, so all are held as drawn. No clock net is either. The comparison was run twice, by the stage and by hand on the same files, and gave the same database byte for byte. Removing the fill in the scratch copy after routing took over 20 minutes, because each removal calls the router's callbacks, so the fill now leaves before routing.

``eco1_final`` (the frozen flow/final.tcl) filled the gaps and wrote the views in 156 s. The ECO's abstract equals release 1.4's views/ndec.lef byte for byte. Its Liberty models and its delivered SDC differ, since the SDC names another reference register on the ECO's extraction, and they are committed in views/eco1.

Sign-off
--------

``make eco1-signoff`` built the ECO's views and ran its own checks beside ``signoff run signoff/ndec_eco1.toml -j 8 --record``. Every own check passed on the ECO layout: cells, targets, four-state reset on the patched RTL and both netlists, scan shift through the 10 chains, hold buffers (67, 0.11%), and the model check (4,794 checks, worst +0.890 ps, the same as the release's). check_clock's table equals the release's line for line, so the clock tree kept every latency and skew.

The sign-off command failed. These checks passed: lock, rebuilt (9 of 9, with the release's LEF), design, size, structure, equiv (the layout against the patched netlist), frozen (7 of 7; placement allows the 201 removed gates), crossings, placement, grid, antenna, bench (17 of 17), electrical (19 of 19, the SRAM pin limit included), corners, slack (42 of 42), macros, power, exceptions, constrained, clocks, sdc, ir, gatesim (24 of 24) and mutants. Two failed::

   FAIL  lvs          10 of 12 items passed, 1908 s
         fail opens: 1 opens: u_vit/u_page/net2534 is in 2 pieces, the smallest with ANTENNA_4601/DIODE (1385.98, 1181.84)
         fail shorts: 1 shorts: net2144 [u_ctl/u_bridge/_193_/B1_N (532.68, 1230.80)] with core_rst_int_n_fanout_0_9 [...] with core_rst_int_n_fanout_0_3 [...]
   FAIL  routing      3 of 10 items passed, 2173 s
         fail opens: 1 of 71635 signal nets open: u_vit/u_page/net2534 (ANTENNA_4601/DIODE on li1 at 1385.980 1181.840 um does not reach u_vit/u_page/load_slew2535/X)
         fail rules/Short/met1: 99 in .../routing/violations.txt: core_clk_region_33_tap_2_1_net and has_used_mask[7] at 593.400 1151.750 um, ...
         fail rules/Short/met2: 85 in .../routing/violations.txt: ...
         fail shorts: 43 shorts: has_used_mask[3] to net139_fanout_0_31 on met1 at 563.730 1177.250 um, ...

rtl (the layout against the patched sources), coverage (99.14% and 98.91%) and goals (8 of 8: 0 moved, 0 resized, 184 added, 201 removed, nets routed within 500) passed too. drc and parasitics failed on the same faults, and the run ended ``SIGNOFF FAIL ndec_eco1 (not signed off): 27 passed; failed: routing, drc, lvs, parasitics``::

   FAIL  drc          3 of 5 items passed, 3086 s
         fail rule/m1.2: 8 of 'm1.2 : min. m1 spacing : 0.14um' at (612.64, 1170.97) in ndec, ...
         fail rule/m2.2: 12 of 'm2.2 : min. m2 spacing : 0.14um' at (640.69, 1179.85) in ndec, ...
   FAIL  parasitics   0 of 3 items passed, 1414 s
         fail ss_100C_1v60: 1 of 71315 loaded nets have no or partial parasitics (unrouted or open?): u_vit/u_page/net2534

The figures ``--record`` wrote to runs/signoff.csv for ndec_eco1 were not kept, because they come from a layout with shorts.

Cause
-----

The router did not check the new wires against the FIXED ones. In the scratch session it reported 0 violations, and the sign-off found 43 shorts, 184 short markers on met1 and met2, 2 cut shorts and 18 spacing errors, every one between a changed net and a held wire around u_has. The earlier run that held the wires as special wiring stopped at 33 violations, which shows that the router does see special wiring. FIXED wires kept their shapes, as the comparison showed, but they were not obstacles.

The antenna repair in the scratch session added diodes on nets that broke no rule, one of them on a held net. That diode stayed unwired (the open), and three diodes of net2144 went onto sites under held wires (the LVS short). scripts/copy_wires.py now fails on a diode on a held net, and it was seen to fail on this run's files::

   functional_eco: FAIL, antenna diode ANTENNA_4601 is on u_vit/u_page/net2534, whose wire is held

Next
----

- Hold every other wire as special wiring in the scratch session, as the sign-off notes advise, with the placement of this run, which keeps new cells off sites under held met1 wires. A scratch run of that kind on this placement, outside the flow, reached 0 router violations as this record was written. It was not brought into the flow or signed off.
- Place antenna diodes for the violating pins only, on sites clear of held wires, instead of the repair's own placement.
- Then repeat eco1-1, and make the release run of 1.5.

Before and after
----------------

.. list-table:: Release 1.4 (signoff-14) against the ECO layout (eco1-1)
   :header-rows: 1

   * - Figure
     - signoff-14
     - eco1-1
   * - Cells added, removed, moved, resized (stage logs)
     - 
     - 184 (174 cone cells, 10 diodes), 201, 0, 0
   * - Nets routed again
     - 
     - 295 (71,342 held and compared)
   * - core_clk latency at ss, skew
     - 2.924 to 3.422 ns, 0.498 ns
     - equal (check_clock's table)
   * - Model check, worst error
     - +0.890 ps
     - +0.890 ps
   * - Setup, hold, power
     - +0.280 ns, +0.007 ns, 151.2 mW
     - +0.280 ns, +0.0068 ns, 151.2 mW, on a layout with shorts, so not taken as results
   * - SRAM pin slew, IR drop
     - 0.03986 ns, 0.053%
     - both checks passed; figures not read

Stage times on the shared machine: eco1_synth 76 s, functional_eco 181 s, functional_eco_route 938 s, eco1_final 156 s, the views about 10 minutes with three at a time, and the sign-off command about 40 minutes beside CI.
