route-1: first pass to GDS through make
========================================

``make THREADS=8 final`` at 2af4a11 (clock tree, routing) and 719e6d7 (timing ECO stage, final views), on the synthesis and placement of 236812b. Every stage ran through make on the content-hashed inputs, eight threads throughout. The synthesis predates the memory-naming fix described under "Open" below.

Placement (place-2)
-------------------

Synthesis gave 66,894 cells. The floorplan is 2950.44 x 1844.16 um at 46.02%, and the ten chains are 1,124 to 1,125 flops on core_clk, 481 on ctl_clk and 723 on sym_clk, each ending on a flop with a reset. After repair and detailed placement, 69,170 cells (area 0.585 mm2). Setup at ss with ideal clocks: core_clk -0.045 ns at its worst endpoint, ctl_clk +3.718 ns, sym_clk +3.663 ns, SRAM read +4.970 ns (estimate). SRAM address and mask pins: worst slew 0.0453 ns.

Clock tree (cts-2)
------------------

The tree script now lets a trunk node drive up to eight taps and corrects the sinks' polarity with clkbuf_8 leaves, which saves a level under most nodes. The latest tap before balancing was the Viterbi datapath gate's far end and the LDPC gate (4.14 ns at ss, placement parasitics), against 4.15 ns with the committed script of cts-1; the gain is small, because the farthest sinks still sit ten to eleven stages from the pin at about 0.4 ns a stage.

::

   cts: core_clk latency 3.889 to 4.212 ns at ss, skew 0.323 ns
   cts: ctl_clk latency 3.839 to 3.988 ns at ss, skew 0.149 ns
   cts: sym_clk latency 1.783 to 1.891 ns at ss, skew 0.108 ns
   cts: setup wns 0.088 tns 0.000, hold wns 0.018 tns 0.000 ns

Repair after the tree resized 9 cells, added 2 buffers and 17 hold buffers.

Routing (route-1)
-----------------

Global route with layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4 had no overflow (27.5% of the resources used, 5.31 m of wire, 2 min 8 s). Setup at global route was -1.235 ns before repair; repair_timing resized 38 cells and reached -0.124 ns. Antenna repair put in 4,293 and then 259 diodes, then repair_design fixed the 488 slew and 42 capacitance misses that the diodes caused. Before detailed routing: setup WNS -0.027 ns (TNS -0.043), hold WNS -0.007 ns on global-route parasitics.

Detailed routing went from 41,910 violations after the first pass to 0 after seven passes. check_antennas then found 123 nets; three rounds of one-iteration repair and rerouting (48, 22 and 24 more diodes) left 0 nets and 0 router violations. The stage took 7,173 s, of which the three antenna rounds took about 50 minutes.

Timing ECO (eco-1)
------------------

flow/eco.tcl extracted the routed database at ss (maximum rules) and ff (minimum rules) and timed it with the flow's SDC: setup WNS +0.211 ns, hold WNS +0.039 ns. repair_timing changed no cell, so no net was rerouted. The final views (fill, DEF, netlist, three SPEF files and the GDS, 162 MB) took 201 s.

Open
----

- Clock latency misses 3.5 ns at ss (see the sign-off record). A tree that meets it needs fewer stages between the pin and the far east of the die than this spine and rib structure gives.
- The sign-off's rtl check pairs registers by name, and synthesis had widened several register arrays into one register (for example u_vit's trellis metrics and HAS's buffer words), so 602 of 9,400 registers found the wrong partner or none (runs/logic-1.rst). ``memory -nowiden`` ahead of synth keeps the RTL's element names (66,488 cells in a trial synthesis); that change takes effect at the next full run.
