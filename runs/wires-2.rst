wires-2: the SRAM pin wires after review, tried on route-7
===========================================================

A reading of the first drawing (doc/design_review.rst, rows 28 to 35) found that on 35 of the 97 nets the two met3 via pads leave a gap under the met3 spacing along the 0.30 um wire between them, that a net's own shapes and pin were not checked against each other, that the check of the kept wires looked only for missing shapes, and that a second-row inverter with straight met4 sits at the budget's edge because of the coupling to its neighbours' met4. runs/wires-2.diff, against 8b72dbe, changes flow/sram_wires.tcl so that:

- a met3 patch as tall as the pads fills such a gap, in the wire's own path (a RECT in the DEF);
- a candidate whose own shapes or pin leave any gap under the layer's spacing that its other shapes do not fill is refused;
- candidates are ranked by estimated capacitance (0.15 fF a um on met2 and met3, 0.25 fF on met4) instead of length;
- the check of the kept wires compares the whole set of shapes both ways, and the ECO stage repeats it from the routing stage's list of drawn shapes.

A first version also let met2 run from the contact to the last met3 track outside the macro, so that a second-row inverter crosses the first row on met2 and climbs to met4 beside the pin. Both versions ran as wires-1 did, on route-7's ECO database with 4 and 2 threads (runs/wires-2_trial.tcl, then runs/wires-1_extract.tcl and runs/wires-1_pins.tcl).

.. list-table:: The 97 met4 pins at ss, both modes alike
   :header-rows: 1

   * - Version
     - Kept as drawn
     - Router violations
     - Over 0.04 ns
     - Worst (ns)
     - First row: mean wire, worst
     - Second row: mean wire, worst
   * - route-7
     -
     - 0
     - 14
     - 0.0415
     - 0.89 fF, 0.0407 ns
     - 1.46 fF, 0.0415 ns
   * - wires-1 (8b72dbe's drawing)
     - 61
     - 0
     - 3
     - 0.0402
     - 0.78 fF, 0.0401 ns
     - 1.27 fF, 0.0402 ns
   * - with the met2 crossing
     - 64
     - 0
     - 7
     - 0.0411
     - 0.83 fF, 0.0411 ns
     - 1.19 fF, 0.0403 ns
   * - runs/wires-2.diff
     - 60
     - 0
     - 1
     - 0.0402
     - 0.76 fF, 0.0395 ns
     - 1.26 fF, 0.0402 ns

The met2 crossing helped the second row a little and hurt the first. The second-row nets are drawn first, and their met2 columns over the first row took the contacts nearest the pins from the first-row inverters beneath them. ``u_ldpc/u_app0/u_macro/addr1[6]`` was then drawn from the far end of its cell with 5.1 um of met3 and reached 0.0411 ns. Without the crossing, every first-row pin passes, at most 0.0395 ns. The one pin left over, ``u_ldpc/u_app0/u_macro/addr1[7]`` at 0.04024 ns with 1.63 fF, is a second-row inverter that the router took apart and routed again with a met4 jog, about 0.6 um longer.

The patches did not make the router keep more nets: 60 of 97 against 61. Removing one drawn wire after the route made the exact check count one more changed net (37 to 38), so it fails on a bad input.

The diff is not in the flow. The full builds had started with 8b72dbe's drawing before these trials ended, and that drawing was then taken out of the flow, because the routing stage lost it (runs/route-9.rst).
