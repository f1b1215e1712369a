route-9: the SRAM pin wires drawn after the first detailed route
===================================================================

``make signoff`` (eight threads) in a clean clone of 8b72dbe, placed where the locked limits are found, started at 00:00 UTC. Its build folder was seeded with route-6's stage folders from synthesis to the clock tree, whose inputs 8b72dbe leaves unchanged, so the stage runner kept them by their content hashes. route-10, the release run, rebuilt the same commit from synthesis beside it.

8b72dbe draws the 97 met4 SRAM pin nets after the routing stage's first detailed route, releases the nets in their way and those that meet their own pin on a router window edge, and routes again::

   sram wires: 97 of 97 met4 pin nets drawn, 362.9 um of wire, 31 other nets released
   route: 32 nets with a pin cut by a router window edge
   route: 0 of 97 SRAM pin wires kept whole by detailed routing
   route: 0 router violations

The second detailed route started from 12,612 violations, against 328 when the trial on route-7 routed the same change in a session of its own (runs/wires-1.rst), and it ended with every one of the 97 nets exactly as route-6 had routed them, shape for shape. The antenna check after it found the same 145 nets as route-6 did after its only detailed route. The wires drawn into the database between two detailed routes of one session were lost. A check on route-7's ECO database confirmed that the session is the cause (runs/route-9_session.tcl, with 8b72dbe's flow/sram_wires.tcl in WIRES, four threads): a first detailed route of the unchanged database, then the same drawing and a second detailed route in the same session, kept 0 of the 97 wires, where the same drawing routed in a fresh session kept 61 (runs/wires-1.rst)::

   session: first detailed route done
   session: 0 of 97 SRAM pin wires kept by a second detailed route in the same session

The router appears to keep its own copy of the design from a session's first detailed route. The tool's source was not read. The attempt therefore changed nothing on the pin nets and cost 2,876 s of routing (9,627 s against route-6's 6,751 s). The antenna rounds after it then diverged a little from route-6's (10 and 2 nets against 18 and 2, 622 diodes against 637), so the layout is not route-6's.

The ECO and the final views then ran as in route-7, on a layout that differs from route-6's only in those diodes and the wires around them::

   eco: extracted before repair, setup wns 0.429 tns 0.000, hold wns -0.046 tns -0.417 ns
   eco: core_clk 2.802 to 3.678 ns at ss before the clock ECO
   eco: 625 leaves padded with 676 clkbuf_2
   eco: 29 nets with a pin cut by a router window edge
   eco: 828 nets rerouted

route-7 padded 637 leaves with 689 cells and rerouted 844 nets. The 203 SRAM pins were read on the final layout's ss SPEF in both modes with runs/wires-1_pins.tcl. They are route-7's to within 0.01 ps: 14 pins over in each mode, 6 on first-row and 8 on second-row inverters, worst 0.04153 ns at ``u_ldpc/u_chk2/u_macro/addr1[7]``, and every one of the 203 nets has extracted wire.

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - route-6 or route-7
   * - synthesis to clock tree
     - kept from route-6
     -
   * - routing
     - 9,627
     - 6,751
   * - ECO
     - 5,266
     - 2,928
   * - final views
     - 314
     - 148

The ECO and final views ran slower than route-7's because route-10 shared the cores until 03:54. The hand-off views and the sign-off of route-9 were still running when these records were written, so signoff-9 is not recorded. The change of the routing stage is kept in runs/route-9.diff against c85ab45 and was taken out of the flow again.
