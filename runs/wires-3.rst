wires-3: the SRAM pin wires fixed, and a met2 crossing for the second row, tried on route-7
=========================================================================================

After wires-2, two causes kept the pins at the limit. The detailed router took 35 to 37 of the 97 drawn wires apart and routed them again, and one of them, ``u_ldpc/u_app0/u_macro/addr1[7]``, came back 0.6 um longer at 0.04024 ns. The second-row inverters of the tight addr1 fields ran 3.4 to 4.9 um of met4 beside the met4 of their neighbouring pins and carried 1.26 fF on average, at the budget's edge.

flow/sram_wires.tcl now differs from the version of runs/wires-2.diff in three ways:

- The drawn paths are FIXED instead of ROUTED, so that detailed routing keeps them and routes the other nets around them.
- The nets are drawn nearest contact first, so that the first row keeps the contacts under its pins.
- met2 may run from the contact up to the last met3 track before the macro's edge, so that a second-row inverter crosses the first row on met2 between the first row's contacts and reaches its pin with a short piece of met4. With the second row drawn first (wires-2's first version) such crossings took the first row's contacts.

Each version ran as wires-1 did, on route-7's ECO database in a session of its own, with runs/wires-3_trial.tcl (its WIRE_TYPE sets the path type), runs/wires-1_extract.tcl and runs/wires-1_pins.tcl, with 4 threads (3 for the crossing drawn ROUTED)::

  env IN_DB=<route-7>/eco/ndec.odb SDC=constraints/ndec_func.sdc OUT=<trial> WIRE_TYPE=FIXED openroad -threads 4 -exit runs/wires-3_trial.tcl

::

  sram wires: 97 of 97 met4 pin nets drawn, 0.72 fF of wire estimated on average, 1.18 fF at most, 27 other nets released
  trial: 97 of 97 SRAM pin wires kept whole by detailed routing
  trial: 0 router violations
  trial: kept check after removing the wire of u_ldpc/u_app2/wr_addr_pin\[0\]: 1 changed
  pins: over 0 worst 0.039946

.. list-table:: The 97 met4 pins at ss, both modes alike
   :header-rows: 1

   * - Version
     - Kept as drawn
     - Router violations
     - Over 0.04 ns
     - Worst (ns)
     - First row (81): mean wire, worst
     - Second row (16): mean wire, worst
   * - route-7
     -
     - 0
     - 14
     - 0.0415
     - 0.89 fF, 0.0407 ns
     - 1.46 fF, 0.0415 ns
   * - runs/wires-2.diff, ROUTED
     - 60
     - 0
     - 1
     - 0.04024
     - 0.76 fF, 0.03947 ns
     - 1.26 fF, 0.04024 ns
   * - runs/wires-2.diff, FIXED
     - 97
     - 0
     - 2
     - 0.04019
     - 0.72 fF, 0.03906 ns
     - 1.33 fF, 0.04019 ns
   * - crossing, ROUTED
     - 62
     - 0
     - 0
     - 0.03995
     - 0.74 fF, 0.03946 ns
     - 1.14 fF, 0.03995 ns
   * - crossing, FIXED
     - 97
     - 0
     - 0
     - 0.03995
     - 0.71 fF, 0.03906 ns
     - 1.16 fF, 0.03995 ns

FIXED alone kept every wire exactly as drawn, with no router violation, and took the first row to 0.0391 ns, but the straight met4 of the second row still missed. The crossing alone passed every pin, and both together did the same with every wire kept. The side met3 pins, which are not drawn, stayed at 0.0391 ns at most in every version.

The worst pin is ``u_ldpc/u_chk1/u_macro/addr1[7]`` at 0.03995 ns with 1.47 fF, 0.05 ps inside the limit. Its inverter's only Y finger near the pin lies on the met2 column of the first-row contact of ``addr1[6]``, so it cannot cross on met2 and takes 3.4 um of met4 beside its neighbours instead. The other 15 second-row pins are at 0.03975 ns at most. The margin is therefore thin, and the ECO's own layout around the pins decides it (route-11).

Removing one drawn wire after routing made the kept check count one changed net, so the check fails on a bad input.

Review
------

The change to the ECO stage and the crossing were read once, while these trials ran. The report came ten minutes after route-11's ECO had started, so it did not precede the first run. The findings are in doc/design_review.rst, rows 36 to 41. The serious one, that the drawing's array ``layer`` clashed with a variable of the ECO's window-edge check in the same session, had already stopped the first run of the stage with a Tcl error, and the arrays had been renamed before route-11's ECO started.

Not checked in the trials: the sign-off DRC and LVS of the drawn wires (only the router's own check), and the timing of the 27 nets released for the router, which is left to the sign-off of the layout that the flow builds.
