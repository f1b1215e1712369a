notch-1: SRAM pin slew with the halo notched before the pins
============================================================

On route-4, 86 SRAM address and mask pins missed their 0.04 ns slew limit at ss in both modes, worst 0.0435 ns (``u_ldpc/u_app0/u_macro/addr1[7]``). The last clkinv_8 of each pin driver must switch in 0.030 ns of its own 20-80% measure, which the kit's ss tables allow with about 1 fF of wire beside the pin's 6.89 fF. The 5 um hard halo held every last inverter 6 to 13 um from its pin. On route-4's extracted ss parasitics the met4 pins on the top and bottom edges carried 1.3 to 3.2 fF of wire and 82 of the 97 missed, while the met3 pins on the side edges carried 0.7 to 2.0 fF and 4 of the 106 missed.

Change
------

The trial's floorplan opens the halo over its whole depth in front of every address and mask pin field (112 notches for the 203 pins), keeps rows and their met1 rails in the notches and adds 225 taps for them (runs/notch-1.diff, against 88a22f0; not in the flow of release 1.1). Each last inverter is placed with its outline across its pin in the notch row nearest the edge, and tight fields pack from the left. The reasons why a cell may sit that close to a macro are in the plan, section "SRAM pin drivers". The trial's scripts/check_targets.tcl accepts a halo opening only before such pins, and a planted gap in the halo of SURV fails it::

   caught: check_targets: FAIL u_vit/u_surv/u_macro has no 5 um halo on its top edge from 644.63 to 999.59 um

At the floorplan every last inverter's outline lies at most 4.61 um from the centre of its pin (1.59 um on average). On each 32x256 macro the four addr1 pins lie at 0.68 um pitch, so two of their inverters take a second row (16 in all). DEINT's first row is 2.68 um away, because the row grid cuts the nearer one.

Run
---

``make final THREADS=4`` in a checkout of 88a22f0 with runs/notch-1.diff applied, started at 11:52 UTC. Synthesis was taken from route-4's build folder, whose inputs are the same. The floorplan and placement were checked first: scripts/check_floorplan.tcl (45.97%), scripts/check_targets.tcl on the placed database, scripts/check_placed.tcl in both modes on the global placement, ``make check-faults`` (9 of 9 planted faults caught) and ``signoff run signoff/ndec.toml --early`` on the placed database, which judged the taps and passed (SIGNOFF PARTIAL, 5 of 5).

The routing stage ended with 0 overflow, 0 router violations and one antenna net violation left for the ECO's own antenna rounds. Timing on the way, from the stage logs::

   cts: setup wns 0.267 tns 0.000, hold wns 0.018 tns 0.000 ns
   route: global route, setup wns 0.228 tns 0.000, hold wns 0.006 tns 0.000 ns
   route: 0 router violations
   eco: extracted before repair, setup wns 0.292 tns 0.000, hold wns 0.008 tns 0.000 ns
   eco: core_clk 3.389 to 4.160 ns at ss before the clock ECO
   eco: 196 leaves padded with 239 clkbuf_2
   eco: 309 nets rerouted
   [ERROR DRT-1231] Pin u_ctl/u_regs/gf_coef\[122\]$_DFFE_PN0P_/RESET_B does not have access point
   eco: FAILED after 844 s (exit 1)

The ECO stage stopped in its detailed route, after the clock pads (239 against route-4's 112, because the new tree came out at 0.771 ns of skew before the ECO), 4 hold buffers, 2 resized cells and one slew buffer had been legalized. The flop whose reset pin lost its access lies at (86.5, 1147.8) um, near the west edge and more than 450 um from any macro, so no notch is involved, but the stage's placement of new cells next to existing ones needs a look of its own. There are therefore no final views, and the extracted figures below come from the routed database.

SRAM pin slew
-------------

The slew of all 203 address and mask pins at ss_100C_1v60 was read with OpenSTA in each mode's own SDC (constraints/ndec_func.sdc and ndec_shift.sdc, propagated clocks). The placement figure uses placement parasitics on the placed database, the global-route figure is the routing stage's own report (both modes' scan nets free), and the extracted figures use OpenRCX's ss SPEF (for the routed database, the one that the ECO stage extracts first). The same reading on route-4's final views gives signoff-4's 86 pins and 0.0435 ns.

.. list-table::
   :header-rows: 1

   * - Worst pin slew at ss (ns), pins over 0.04 ns
     - route-4 (8e62fa8)
     - notch-1 (runs/notch-1.diff, against 88a22f0; not in the flow of release 1.1)
   * - placement, func and shift
     - 0.0426, 175 over
     - 0.0402, 4 over
   * - global route (routing stage report)
     - 0.0487, 202 over
     - 0.0542, 107 over
   * - extracted, routed database, func
     - 
     - 0.0415, 17 over
   * - extracted, routed database, shift
     - 
     - 0.0415, 17 over
   * - extracted, final views, func and shift
     - 0.0435, 86 over (signoff-4)
     - not built, the ECO stage stopped
   * - extracted wire on the 203 nets (fF)
     - 0.67 to 3.17, mean 1.47
     - 0.09 to 2.25, mean 0.65

The global-route figure is coarse for these nets, because each spans one or two 6.9 um GCells and the estimate counts whole GCells. It fell on route-4 from 202 pins to 86 once extracted, and here from 107 to 17.

The 17 pins still over are 10 addr1, 4 wmask0 and 3 addr0 pins, all on met4. Each ``u_last`` now lies under or beside its pin, but the router reaches the inverter's Y pin at one of three fingers, 0.23, 0.69 or 5.29 um from the cell's left edge, and not always at the one under the macro pin. On 25 of the 97 met4 pins the chosen finger is more than 1 um from the pin. Two causes remain:

- On 11 of the 17 the finger lies 3.8 to 5.5 um aside, and the net runs that far on met3 along the cell.
- The other 6 are second-row inverters of the addr1 fields of APP1, APP2 and APP3, reached within 0.7 um of the pin but with 4.4 to 5.5 um of met4 up to it.

The worst pin, ``u_ldpc/u_chk2/u_macro/addr1[7]``, sits in the second row of its field and has 11.1 um of wire (2.9 um met2, 5.5 um met3, 2.7 um met4) and 2.25 fF, where the straight way is about 4 um. ``u_ldpc/u_chk2/u_macro/addr0[0]``, in the first row 0.6 um from the macro, is reached at the cell's left finger and runs 5.4 um of met3 to the pin (1.80 fF, 0.0407 ns)::

   - u_ldpc/u_chk2/wr_addr_pin\[0\] ( ...g_bit\[0\].u_last Y ) ( u_ldpc/u_chk2/u_macro addr0[0] )
     + ROUTED met2 ( 2267110 64260 ) ( * 64430 )
     NEW met3 ( 2267110 64260 ) ( 2272470 * )
     NEW met4 ( 2272470 64260 ) ( * 66300 0 )

Two steps are left. Each of these nets can be routed before the rest as a straight via stack from the Y finger under the pin up to the met4 pin, and the addr1 fields need a first-row spot for every inverter, for instance with the notch rows of those fields moved to the row grid's nearest row. Neither was tried in this run.

Not checked
-----------

- The final views were not built, so the sign-off command was not run on this layout beyond ``--early``. Slack after the ECO, clocks, DRC, LVS, antennas and IR drop stand unjudged, and the electrical check's own reading of the pins was not taken.
- No DRC was run with the macros' own layout in place of their abstracts. That a cell may sit 0.24 um from a macro rests on the distances that scripts/macro_edge.py measures in the kit's GDS and on the rules named in the plan.
- The rails of the notch rows meet a met4 strap only beyond the macro's ends, up to about 250 um away along the edge. scripts/check_placed.tcl found every rail connected, but the static IR drop on them was not computed.
- scripts/check_clock, the clock-pin slew at tt and the views (LEF abstract, Liberty model) were not run or rebuilt.
