stacks-1: via stacks for the SRAM pin nets, drawn in the ECO
=============================================================

On notch-1's routed layout 17 SRAM address and mask pins stayed over their 0.04 ns slew limit at ss, worst 0.0415 ns. On 11 of them the router reached the Y pin of ``u_last`` at a finger 3.8 to 5.5 um aside from the macro pin and ran that far on met3 (runs/notch-1.rst). This trial redraws each such net as the shortest stack from the Y bar under the pin to the pin. It is kept in runs/stacks-1.diff against 8d9fd14 and is not in the flow.

Change
------

A new ECO step (flow/sram_stacks.tcl, sourced before the ECO's detailed route) takes the 203 addr0, addr1 and wmask0 nets and redraws a net with odb's wire encoder only where the new wire is shorter than the routed one:

- a met4 pin on a top or bottom edge gets a stack on the li1 Y bar up to met3, a short met3 piece to the pin's column and met4 straight into the pin;
- a met3 pin on a side edge gets met2 down the bar's column to the pin's row and met3 straight into the pin.

Before drawing, the step checks the tech LEF spacings against every shape nearby. Signal wires of other nets in the way lose their wire for the router to connect again (32 nets). Power, macro pins and other stack nets are kept.

Run
---

The step ran in scripts of the trial's own on notch-1's routed database (/var/cache/ndec-notch), not inside the full ECO stage, because a detailed route of that database stopped with DRT-1231 (since fixed in the ECO stage by 302b4aa). The wires were checked with the router's own checker over the whole die instead of a detailed route, and the pins were read on an ss extraction of the result with the functional SDC.

.. list-table::
   :header-rows: 1

   * - Version
     - Router check on the stack nets
     - Pins over 0.04 ns
     - Worst (ns)
     - Wire on the 203 nets (fF)
   * - notch-1, routed
     - 
     - 17
     - 0.0415
     - 0.093 to 2.247, mean 0.649
   * - 0.3 um met3 path
     - 18 spacing violations on met3
     - not read
     - 
     - 
   * - met3 as a rectangle only
     - 0, but 48 nets came out with no extracted wire, so neither figure stands
     - 2
     - 0.0406
     - 
   * - rectangle and path (kept in the diff)
     - 62 shorts and spacing violations
     - 2
     - 0.0406
     - 0.093 to 1.744, mean 0.505

The step redraws 75 of the 203 nets, from 372.6 um to 234.0 um of wire. 124 are already as short, and 4 addr1 nets find no legal stack. The two pins left over, ``u_ldpc/u_app2/u_macro/addr1[4]`` (0.0406 ns) and ``u_ldpc/u_app1/u_macro/addr1[7]`` (0.0402 ns), are on second-row inverters, which a wire cannot help.

Not done
--------

- The version with the best slew breaks the router's check, and the shapes that pass it are not seen by the extraction. The met3 gaps between two via pads need a wire as wide as the pads or vias placed so that the pads meet.
- No detailed route ran after the step, so it is not known whether the router keeps the stacks or takes them apart again, or whether it reconnects the 32 released nets. The figures above leave those nets unrouted.
- Only ss in functional mode was read.
