Runs
====

Every run that decided something, newest last. Timing is at ss_100C_1v60 with ideal clocks before the clock tree, 5% OCV, 0.4 ns setup uncertainty, scan flops and clock gates in. SRAM figures rest on the typical-only Liberty with a 10% derate and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
     - Record
   * - synth-1
     - RTL of d6e5937 and the units after it
     - synthesis
     -
     -
     -
     -
     -
     - 0.489
     - synth-1.rst
   * - place-1
     - 993a497, 4f234ed
     - detailed placement
     - 0 (core_clk +0.120)
     - 0
     - +0.166 at ff, ideal clocks
     - not routed
     - not routed
     - 0.586
     - place-1.rst
   * - ci-1
     - 573191c
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.490
     - ci-1.rst
   * - ci-2
     - 993a497
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.490
     - ci-2.rst
   * - ci-3
     - add6489
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.490
     - ci-3.rst
   * - cts-1
     - scripts committed at the end of the session
     - global route, on a copy of place-1
     - -0.354
     - -3.84
     - +0.021
     - 0
     - not routed
     - 0.586 and the tree
     - cts-1.rst
   * - logic-1
     - 2af4a11
     - logic checks on the placed database
     -
     -
     -
     -
     -
     -
     - logic-1.rst
   * - coverage-1, mutants-2
     - 01633d0
     - bench on the RTL
     -
     -
     -
     -
     -
     -
     - coverage-1.rst, mutants-2.rst
   * - route-1
     - 236812b (synthesis, placement), 2af4a11 (tree, routing), 719e6d7 (ECO, final views)
     - GDS
     - +0.211 extracted (flow's SDC)
     - 0
     - +0.039 extracted
     - 0
     - 0 router violations
     - 0.611
     - route-1.rst
   * - signoff-1
     - 719e6d7 views, e0a2e48 bench
     - whole sign-off
     - slack PASS
     - 0
     - slack PASS
     - 0
     - see record
     - 0.611
     - signoff-1.rst
   * - ci-4
     - 0d7810f
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.487
     - ci-4.rst
   * - views-1
     - 5136468 on route-1's database
     - hand-off views
     -
     -
     -
     -
     -
     -
     - views-1.rst
   * - cts-2
     - 7d76047 to cfa7f06, placement of 5136468
     - clock tree, seven trials
     - +0.045 (trial 3, placement parasitics)
     - 0
     - +0.023
     - not routed
     - not routed
     -
     - cts-2.rst
   * - eco-2
     - 332aed2 to cfa7f06 on route-1's database
     - ECO trial
     - +0.211 extracted, before repair
     - 0
     - +0.039
     -
     - 7 li1 shorts (overlapping locked cells, fixed in cfa7f06)
     -
     - eco-2.rst
   * - mutants-3
     - 01e1b09
     - RTL bench, mutants, coverage
     -
     -
     -
     -
     -
     -
     - mutants-3.rst
   * - ci-5
     - 01e1b09
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.487
     - ci-5.rst
   * - route-2, signoff-2
     - a2dbe23 (flow), 01e1b09 (bench)
     - GDS and whole sign-off
     - -0.287
     - -4.897
     - +0.017 (ECO, extracted ff)
     - 0
     - 0
     - 0.618
     - route-2.rst, signoff-2.rst
   * - rtl-1
     - cedcd1b, synthesis variants of u_vit
     - synthesis, unplaced databases
     -
     -
     -
     -
     -
     -
     - rtl-1.rst
   * - ci-6
     - 659a0bd
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.488
     - ci-6.rst
   * - route-3, signoff-3
     - 659a0bd (one uninterrupted run), a8a3c42 and 169ef04 (configuration)
     - GDS and whole sign-off
     - +0.489
     - 0
     - +0.029 (extracted ff)
     - 0
     - 0
     - 0.626
     - route-3.rst, signoff-3.rst
   * - views-2
     - route-2's and route-3's views
     - scratch top
     -
     -
     -
     -
     -
     -
     - views-2.rst
   * - cts-3
     - a0ffa2a with runs/cts-3.diff, route-3's placement
     - clock tree, twelve variants; global route of the best
     - +0.089 (best variant, placement parasitics); +0.156 at global route
     - 0
     - +0.029; -0.248 at global route
     - not read
     - not routed
     -
     - cts-3.rst
   * - eco-3
     - a0ffa2a on route-3's routed database
     - clock ECO, final views
     - +0.489 (extracted)
     - 0
     - +0.030 (extracted ff)
     -
     - 0
     -
     - eco-3.rst
   * - route-4, signoff-4
     - 8e62fa8 (one uninterrupted run)
     - GDS and whole sign-off
     - +0.489
     - 0
     - +0.030 (extracted ff)
     - 0
     - 0
     - 0.626
     - route-4.rst, signoff-4.rst
   * - ci-7
     - a0ffa2a, 74b175b
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.488
     - ci-7.rst
   * - measure-1
     - route-4's final database with check_clock and views of 074ee44
     - clock latency from the pin, both definitions
     - not timed
     -
     -
     -
     -
     -
     - measure-1.rst
   * - cts-4
     - runs/cts-4.diff on 88a22f0, route-4's placement
     - clock tree, eleven trials; global route of four
     - +0.259 (kept tree, placement parasitics); +0.188 at global route
     - 0
     - +0.021; +0.001 at global route
     - 0
     - not routed
     - 0.614
     - cts-4.rst
   * - notch-1
     - runs/notch-1.diff on 88a22f0, four threads
     - routing; the ECO stopped on DRT-1231
     - +0.292 (extracted, before the ECO)
     - 0
     - +0.008 (extracted, before the ECO)
     - 0
     - 0
     - 0.625
     - notch-1.rst
   * - route-5, signoff-5
     - 074ee44 (release 1.1)
     - sign-off, from synthesis in a clean clone; layout equal to route-4's
     - +0.489 (extracted ss)
     - 0
     - +0.030 (extracted ff)
     - 0
     - 0
     - 0.626
     - signoff-5.rst
   * - ci-8
     - fd96808
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     - 0.488
     - ci-8.rst
   * - stacks-1
     - runs/stacks-1.diff on 8d9fd14, notch-1's routed layout
     - ECO step alone, no detailed route after it
     - not timed
     -
     -
     -
     - 62 in the router's check on the stack nets
     -
     - stacks-1.rst
   * - route-6, signoff-6
     - 8d9fd14, ECO from 302b4aa
     - sign-off, from synthesis in a clean clone; fourth tree and notched halo
     - +0.354 (extracted ss)
     - 0
     - +0.028 (extracted ff)
     - 0
     - 0
     - 0.632
     - route-6.rst, signoff-6.rst
   * - route-7, signoff-7
     - f6b9585 on route-6's stages up to routing; views at 3e0c9e4 (release 1.2)
     - sign-off; ECO with the clock pads in passes
     - +0.289 (extracted ss)
     - 0
     - +0.007 (extracted ff)
     - 0
     - 0
     - 0.633
     - route-7.rst, signoff-7.rst
   * - ci-9
     - 302b4aa, f6b9585
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     -
     - ci-9.rst
   * - views-3
     - route-7's views of 3e0c9e4 (release 1.2)
     - scratch top at ss and ff
     -
     -
     -
     -
     -
     -
     - views-3.rst
   * - wires-1
     - d289499 on route-7's ECO database
     - trial: SRAM pin wires drawn and routed again, extracted at ss
     -
     -
     -
     -
     - 0 (router)
     -
     - wires-1.rst
   * - route-8
     - d289499 on route-6's stages up to the clock tree
     - routing, stopped (DRT-1231)
     -
     -
     -
     -
     -
     -
     - route-8.rst
   * - wires-2
     - runs/wires-2.diff on route-7's ECO database
     - trial: patches, own-gap check, met2 crossing
     -
     -
     -
     -
     - 0 (router)
     -
     - wires-2.rst
   * - route-9
     - 8b72dbe on route-6's stages up to the clock tree
     - final views; sign-off not recorded
     - +0.429 (extracted, before the ECO's repair)
     - 0
     - -0.046 (extracted, before the ECO's repair)
     -
     - 0 (router)
     -
     - route-9.rst
   * - route-10
     - 8b72dbe, from synthesis
     - ECO, stopped; equal to route-6 and route-9 stage for stage
     -
     -
     -
     -
     -
     -
     - route-10.rst
   * - ci-10
     - 07500a8 and the closing commit
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     -
     - ci-10.rst
   * - wires-3
     - ea3bec3's drawing, FIXED and ROUTED, on route-7's ECO database
     - trial: FIXED paths, first row first, met2 crossing
     -
     -
     -
     -
     - 0 (router)
     -
     - wires-3.rst
   * - route-11, signoff-11
     - ea3bec3 on route-6's stages up to routing
     - sign-off, SIGNOFF PASS; ECO draws the SRAM pin wires
     - +0.280 (extracted ss)
     - 0
     - +0.007 (extracted ff)
     - 0
     - 0
     - 0.633
     - route-11.rst, signoff-11.rst
   * - views-4
     - route-11's views of ea3bec3
     - scratch top at ss and ff
     -
     -
     -
     -
     -
     -
     - views-4.rst
   * - route-12
     - ea3bec3 on route-6's stages up to routing, clean clone
     - hand-off views; equal to route-11 stage for stage
     -
     -
     -
     -
     -
     -
     - route-12.rst
   * - ci-11
     - 12f5a07, 5a5371c, 6734682, c090445
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     -
     - ci-11.rst
   * - views-5
     - route-11's views of ea3bec3
     - scratch top at tt
     -
     -
     -
     -
     -
     -
     - views-5.rst
   * - views-6
     - route-11's final database, flow/views.tcl of cf8cf5b with a shift mode
     - shift-mode models at ss and ff, scratch top (trial)
     -
     -
     -
     -
     -
     -
     - views-6.rst
   * - density-1
     - route-11's GDS, checkout of 6734682 with ``density = true``
     - DRC with the kit's density deck
     -
     -
     -
     -
     - 0
     -
     - density-1.rst
   * - views-7
     - route-11's final database, flow/views.tcl of 52b1ca3 with derated input checks
     - models at ss, tt and ff, scratch top (trial)
     -
     -
     -
     -
     -
     -
     - views-7.rst
   * - route-13, signoff-13
     - 6734682, one ``make signoff`` from synthesis (release 1.3, layout route-13)
     - sign-off, SIGNOFF PASS; release bars SIGNOFF PASS
     - +0.280 (extracted ss)
     - 0
     - +0.007 (extracted ff)
     - 0
     - 0
     - 0.633
     - signoff-13.rst
   * - views-8
     - ea29b46 on signoff-13's final database
     - hand-off views of release 1.4, model accuracy check and its planted fault
     -
     -
     -
     -
     -
     -
     - views-8.rst
   * - ci-12
     - ea29b46, a1080b7
     - global placement (CI)
     - not timed
     -
     -
     -
     -
     -
     - ci-12.rst
   * - measure-2
     - signoff-13's build with views-8's models, from a checkout of a35c7f0
     - integration figures: pins, straps, insertion, port margins at three corners, IR drop, power
     - +0.280 (extracted ss, flat session)
     -
     - +0.007 (extracted ff, flat session)
     -
     -
     -
     - measure-2.rst
   * - route-14, signoff-14
     - ea29b46, one ``make signoff`` from synthesis (release 1.4, layout route-14 equal to route-13)
     - sign-off with the density deck and the model check, SIGNOFF PASS; release bars SIGNOFF PASS
     - +0.280 (extracted ss)
     - 0
     - +0.007 (extracted ff)
     - 0
     - 0
     - 0.633
     - signoff-14.rst
   * - eco1-1
     - add7ec7 on a copy of signoff-14's build
     - ECO 1 on release 1.4's database: netlist change, placement, routing of 295 nets, final views, sign-off; SIGNOFF FAIL, 27 passed (routing: 43 shorts; DRC: 20 spacing; LVS and parasitics: 1 open, 1 short)
     - +0.280 (extracted ss, on a layout with shorts)
     - 0
     - +0.007 (extracted ff)
     - 0
     - 43 shorts, 20 spacing
     - 0.633
     - eco1-1.rst
   * - ci-13
     - add7ec7
     - CI with the patched copy's lock, design and bench; passed in 935 s
     -
     -
     -
     -
     -
     -
     - ci-13.rst

   * - ci-14
     - e69528b
     - CI after the port repairs; passed in 636 s
     -
     -
     -
     -
     -
     -
     - ci-14.rst
   * - signoff-15
     - 5340e7b (RTL and flow), 2e0dba4 (views); ``make final``, ``make views``, ``make signoff``
     - layout from the mended RTL, SIGNOFF PASS with every own check
     - +0.329 (extracted ss)
     - 0
     - +0.009 (extracted ff)
     - 0
     - 0
     - 0.637
     - signoff-15.rst
   * - signoff-16
     - 2e0dba4, one ``make signoff`` from synthesis (release 1.5, layout equal to signoff-15's)
     - sign-off SIGNOFF PASS with every own check; release bars SIGNOFF PASS
     - +0.329 (extracted ss)
     - 0
     - +0.009 (extracted ff)
     - 0
     - 0
     - 0.637
     - signoff-16.rst
   * - signoff-17
     - 48b26d0 and 366e54d, the antenna check with the diode's true areas (release 1.5's RTL)
     - sign-off SIGNOFF PASS with every own check, the GDS antenna check included
     - +0.292 (extracted ss)
     - 0
     - +0.047 (extracted ff)
     - 0
     - 0
     - 0.640
     - signoff-17.rst
   * - ci-15
     - 366e54d, 7c3226a
     - CI passed, 612 s and 639 s
     -
     -
     -
     -
     -
     -
     - ci-15.rst
