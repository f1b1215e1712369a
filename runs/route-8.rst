route-8: SRAM pin wires drawn before global routing
====================================================

route-8 ran ``make signoff`` in a clean clone of d289499, whose routing stage drew the 97 met4 SRAM pin nets (flow/sram_wires.tcl) before global routing so that the router would route the rest around them. The stages up to the clock tree were route-6's, kept by content hash, and the thread count was eight.

The drawing took 25 s and placed all 97 wires, with no other net in the way. Global routing and the repairs after it ran as in route-6: 43,124 violations after the first pass of detailed routing in both. That pass then ran about 3.6 times slower than in route-6 (20% after 7 min 15 s, against 1 min 59 s) and printed 520,933 lines of ``Warning: marker bloat 4x width but could not find two grids to add marker cost`` in 12 minutes, on markers all over the block. It stopped with an error::

  [ERROR DRT-1231] Pin u_vit/u_trellis/g_unit\[9\].u_acs/_400_/B does not have access point
  [ERROR DRT-1231] Pin u_vit/u_trellis/g_unit\[5\].u_acs/_241_/X does not have access point
  [ERROR DRT-1231] Pin u_ldpc/wire664/X does not have access point
  Error: route.tcl, 85 DRT-1231

None of the pins named belongs to an SRAM pin net. With any net routed when it starts, the detailed router takes its incremental path and has no access points for the pins of the unrouted nets. This is the same error that the ECO stage meets on a routed database (302b4aa), here on every unrouted pin.

The routing stage therefore draws the wires after the first detailed route, releases the nets in their way and any net that meets its own pin on a router window edge, and routes those again (8b72dbe), as the trial on route-7 had done (runs/wires-1.rst). The router no longer routes the rest around the drawn wires from the start. route-8's own log was overwritten when route-9 started in the same folder. The lines above were read from it before that.
