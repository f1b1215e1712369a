route-11: route-6 with the SRAM pin wires drawn in the ECO
==========================================================

``make eco final views`` (eight threads) in a checkout holding ea3bec3's flow, before its views were committed, then ``make signoff`` at ea3bec3 in the same build folder (signoff-11). The build folder was seeded with copies of route-6's stage folders from synthesis to routing, whose inputs are unchanged, so the stage runner kept them by their content hashes. route-11 is therefore route-6 up to routing, like route-7, and differs from route-7 only in its ECO stage.

The ECO stage now draws the 97 met4 address and mask pin wires on the macros' top and bottom edges in a session of its own, after the clock ECO and the repairs and before the stage's detailed route (runs/wires-3.rst). The paths are FIXED, the first row is drawn first, and the second-row inverters cross the first row on met2.

::

   eco: 637 leaves padded with 689 clkbuf_2
   sram wires: 97 of 97 met4 pin nets drawn, 0.72 fF of wire estimated on average, 1.18 fF at most, 27 other nets released
   eco: 31 nets with a pin cut by a router window edge
   eco: 871 nets rerouted
   eco: 97 of 97 drawn SRAM pin wires kept as drawn by detailed routing

No drawn wire met a router window edge. The 871 rerouted nets are route-7's 844 and the 27 released for the drawing. The first detailed route took 34 minutes. It held at 46 violations (met1 shorts and spacing) for two iterations and reached 0 in the next, which alone took 14 minutes. The three antenna rounds ended with 0 antenna violations, as in route-7.

The first run of the stage stopped after 669 s with a Tcl error, because the drawing's array ``layer`` clashed with a variable of the window-edge check in the same session (doc/design_review.rst, row 36). The arrays were renamed and the stage run again.

.. list-table:: The 203 SRAM address and mask pins at ss, both modes alike (runs/wires-1_pins.tcl on the final database and its ss SPEF)
   :header-rows: 1

   * - Pins
     - route-7
     - route-11
   * - Over 0.04 ns
     - 14
     - 0
   * - Worst (ns)
     - 0.0415
     - 0.03986 (``u_ldpc/u_chk1/u_macro/addr1[7]``, 1.43 fF)
   * - First row (81): mean wire, worst
     - 0.89 fF, 0.0407 ns
     - 0.71 fF, 0.03909 ns
   * - Second row (16): mean wire, worst
     - 1.46 fF, 0.0415 ns
     - 1.16 fF, 0.03986 ns
   * - Side met3 pins (106), worst
     - 0.0391 ns
     - 0.03906 ns

The worst pin keeps 0.14 ps of margin. Its inverter cannot cross the first row, because its only Y finger near the pin lies on the met2 column of the first-row contact of ``addr1[6]``, and it reaches the pin with 3.4 um of met4 beside its neighbours.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis to routing
     - kept from route-6
     - as route-6
   * - ECO
     - 5,563
     - as above; 0 router violations, 0 antenna violations
   * - final views
     - 257
     - GDS of 163.7 MB, SPEF at three corners

The ECO took 5,563 s against route-7's 2,928 s. Its detailed routes needed more iterations than route-7's, and the trials of runs/wires-3.rst ran beside it on 4 and 3 threads until 05:55 UTC, with another ECO build on 8 threads for seven minutes.

runs/sram_pins.png shows the addr1 field of CHK1 on route-11's GDS (scripts/layout_pictures.py, kind pins): the first-row inverters of bits 5 and 6 reach their pins with met2, met3 and a short met4, the second-row inverter of bit 4 crosses the first row on met2, and bit 7 climbs on met4 beside its neighbours. runs/layout.png is unchanged from route-7, and runs/clock.png is drawn again from route-11.
