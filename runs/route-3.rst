route-3: one uninterrupted run from synthesis to GDS
=====================================================

``make signoff`` in a clean clone of 659a0bd with an empty build folder, eight threads, started at 20:57 UTC and not stopped or resumed. It carries two changes over route-2: the routing stage repairs setup after its electrical passes (3c8b058), and synthesis keeps every flop apart (659a0bd, runs/rtl-1.rst). The flow stages took 9,490 s (2 h 38 min).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis
     - 83
     - 10,205 flops, 0.4845 mm2 of cells
   * - floorplan, scan, global placement
     - 55, 6, 126
     - core 2950.44 x 1844.16 um, 45.91% (45.97% with the pin drivers)
   * - placement
     - 323
     - setup at ss with ideal clocks -0.000 ns
   * - clock tree
     - 264
     - core_clk 3.687 to 4.178 ns, skew 0.492 ns; ctl_clk 3.697 to 3.780 ns; setup -0.122 ns, hold +0.018 ns (placement parasitics)
   * - routing
     - 6,915
     - 0 overflow; setup +0.156 ns and hold +0.022 ns at global route; 3,795 diodes at global route, 611 after detailed routing in three rounds; first pass 42,267 violations, 0 at the end
   * - ECO
     - 1,565
     - extracted setup +0.490 ns, hold +0.007 ns before repair; no setup miss, 2 hold buffers, 4 slew misses repaired (3 cells resized, 1 buffer); 17 nets rerouted, 0 violations, 0 antenna violations
   * - final views
     - 153
     - GDS of 163 MB, SPEF at three corners

Setup after the electrical passes
---------------------------------

The first timing repair at global route took setup from -1.432 ns to +0.023 ns (18 cells resized). The two electrical passes then found 745 and 10 slew misses and added 210 buffers, and the new setup repair with 0.2 ns of margin that follows them found 27 endpoints under the margin and resized 10 cells:

::

   route: global route, setup wns 0.156 tns 0.000, hold wns 0.022 tns 0.000 ns
   eco: extracted before repair, setup wns 0.490 tns 0.000, hold wns 0.007 tns 0.000 ns

The margin was not reached on the LDPC scoreboard's ``countdown`` registers (RSZ-0062), but the extracted wires gave more slack than the global-route estimate, not less as on route-2, so the ECO stage found no setup miss. Its repair on extracted wires was not refused this time (route-2: RSZ-0074), because no setup repair was needed; the hold and slew repairs ran.

Routing time
------------

Detailed routing began at 42,267 violations and was clean after ten iterations. The three antenna rounds after it (137, 11 and 3 nets) each restarted the router's passes, at 11,735 violations in the first. The ECO's incremental route of 17 nets took 26 minutes, against 13 minutes on route-2, because its first pass left 136 violations that took six more iterations.
