route-6: the fourth clock tree and the notched halo in one layout
=================================================================

``make signoff`` (eight threads) in a clean clone of 8d9fd14 with an empty build folder, placed where the locked limits are found. 8d9fd14 takes the fourth clock tree (runs/cts-4.diff) and the halo notched before the SRAM pin fields (runs/notch-1.diff) into the flow. The ECO stage of notch-1 had stopped on DRT-1231, so the clone was moved to 302b4aa, whose only change is that fix in flow/eco.tcl, while the routing stage ran and before the ECO stage began. Every other stage ran from 8d9fd14's files. The run started at 17:44 UTC and did not stop.

The placed database is the one that a 4-thread build of the same files gave, byte for byte, and the clock-tree stage gave the trial's lines on it (runs/cts-4.rst was built on route-4's placement, this one on the notched one).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis, floorplan, scan, global placement, placement
     - 109, 180, 8, 155, 480
     - 112 pin notches, 225 taps added in them; 45.91% (45.97% with the pin drivers)
   * - clock tree
     - 260
     - 97 clock gates (60 LDPC, 18 Viterbi datapath, 9 Viterbi metrics, 8 GF buffer, 2 GF datapath); core_clk 3.068 to 3.689 ns, 3.426 ns from the port, skew 0.620 ns; ctl_clk 3.092 ns from the port (placement parasitics)
   * - routing
     - 6,751
     - 0 overflow; core_clk 2.992 to 3.691 ns, 3.420 ns from the port, skew 0.699 ns; setup +0.165 ns and hold +0.001 ns at global route; 0 violations at the end
   * - ECO
     - 2,206
     - extracted setup +0.444 ns and hold -0.045 ns before repair; core_clk 2.802 to 3.681 ns; 366 leaves padded with 418 clkbuf_2; 18 hold buffers, 3 cells resized; 609 nets rerouted, 31 of them for the router window fix; 0 violations, 0 antenna violations
   * - final views
     - 154
     - GDS of 163 MB, SPEF at three corners

The ECO's lines::

   eco: extracted before repair, setup wns 0.444 tns 0.000, hold wns -0.045 tns -0.403 ns
   eco: core_clk 2.802 to 3.681 ns at ss before the clock ECO
   eco: 366 leaves padded with 418 clkbuf_2
   eco: 31 nets with a pin cut by a router window edge
   eco: 609 nets rerouted

Unlike route-3 and route-4, where the latest sinks came out 0.15 ns earlier extracted than at global route, the fourth tree's latest sink moved by only 0.01 ns, so extraction gave back no margin. It did move the early end, to 2.802 ns.

The skew after the ECO is 0.657 ns at ss from the pin (signoff-6). The pads were sized on one timing of the extracted layout. Each pad replaces the leaf driver's 20.4 fF input on its parent net by the 2 fF of a clkbuf_2, so a parent that loses several leaf inputs speeds up and its unpadded leaves arrive earlier. With 418 pads that moved the earliest sink (``u_out/memory[3][9]``) to 0.657 ns ahead of the latest. f6b9585 pads in up to three passes and times the layout again between them. Its run is signoff-7.

runs/layout.png, runs/clock.png and runs/congestion.png are drawn from route-6's final and global-route databases by scripts/layout_pictures.py.
