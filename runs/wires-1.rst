wires-1: SRAM pin wires drawn before the router, tried on route-7
===================================================================

On route-7, release 1.2's layout, 14 of the 97 met4 address and mask pins on the macros' top and bottom edges were over their 0.04 ns slew limit at ss, worst 0.0415 ns. Across all 203 pins the slew follows the extracted wire closely, at about 0.0371 ns plus 0.0021 ns for each fF, so the wire budget is about 1.4 fF. Two layouts of the net broke it. On first-row inverters the router reached the Y pin at an access point up to 5.4 um aside from the macro pin and ran met3 back along the cell (``u_ldpc/u_chk2/u_macro/addr0[0]``: contact 0.23 um from the cell's left edge, pin 5.59 um from it, 1.80 fF). On second-row inverters it did the same and added the 2.72 um of the row (``addr1[7]`` of CHK2: 2.25 fF).

flow/sram_wires.tcl draws each of the 97 nets in the router's own form: a contact on the Y li1 at the met2 track nearest the pin's column, met2 to a met3 track, met3 to the pin's column (lengthened to the layer's minimum area where it is short) and met4 straight into the pin. Rules, pads and tracks are read from the technology, and a wire is drawn only where it keeps its spacing to the power grid, the macros' pins and obstructions and the nets drawn before it. d289499 put it in the routing stage before global routing, which stopped the detailed router (runs/route-8.rst). 8b72dbe then drew them after the stage's first detailed route, in the same session, where the second detailed route lost them (runs/route-9.rst), and the flow no longer draws them.

Trial
-----

The trial ran the file as of d289499 on route-7's ECO database in the mode for a routed layout (runs/wires-1_trial.tcl, whose mode that version called "trial"), where the wires of other nets in the way are removed for the router. It then routed in detail as the ECO does, extracted at ss with the maximum rules (runs/wires-1_extract.tcl) and read every pin in both modes (runs/wires-1_pins.tcl), each with 4 threads. Commands, from the repository with the kit folder of the build in KIT_DIR::

  env IN_DB=<route-7>/eco/ndec.odb SDC=constraints/ndec_func.sdc OUT=<trial> openroad -threads 4 -exit runs/wires-1_trial.tcl
  env DB=<trial>/ndec.odb SPEF=<trial>/ss.spef openroad -threads 4 -exit runs/wires-1_extract.tcl
  env DB=<trial>/ndec.odb SPEF=<trial>/ss.spef SDC=constraints/ndec_{func,shift}.sdc OUT=<trial>/pins_{func,shift}.txt openroad -exit runs/wires-1_pins.tcl

::

  sram wires: 97 of 97 met4 pin nets drawn, 362.9 um of wire, 32 other nets released
  trial: 61 of 97 SRAM pin wires kept whole by detailed routing
  trial: 0 router violations

.. list-table:: The 97 met4 pins at ss, both modes alike
   :header-rows: 1

   * - Layout
     - Pins over 0.04 ns
     - Worst (ns)
     - Mean wire, first row (fF)
     - Mean wire, second row (fF)
   * - route-7
     - 14 (6 first row, 8 second)
     - 0.0415
     - 0.89
     - 1.46
   * - trial
     - 3 (1 first row, 2 second)
     - 0.0402
     - 0.78
     - 1.27

The 106 met3 pins on the side edges are not drawn and stay as routed, at most 0.0391 ns.

The three pins still over are ``u_ldpc/u_app0/u_macro/addr1[7]`` (0.04024 ns, second row, 1.63 fF), ``u_deint/u_sram/u_macro/addr0[0]`` (0.04011 ns, DEINT's first row 2.68 um from the macro, 1.56 fF) and ``u_ldpc/u_chk1/u_macro/addr1[7]`` (0.04010 ns, second row, 1.54 fF). The router kept the third as drawn, so a second-row inverter with a straight wire still reaches the budget's edge, because its met4 runs 4.9 um beside the met4 of the neighbouring pins. It redrew the first two with a longer path. Of the 36 nets that it changed, 27 keep the drawn contact: on 19 of them the router moved the via to met2 off the contact with a short met1 piece, and on 8 it changed only the met2 and met3 parts. The other 9 have a contact one to three met1 tracks away, two of them also one met2 track aside. The router's log names no rule for them, and the trial did not find which of its checks each drawn net met.

Not done
--------

- The trial routed in a session of its own on a routed database. In the routing stage's own session the drawn wires were lost (route-9).
- The second-row inverters of the tight addr1 fields keep their place. A first-row spot for each of them was not built.
