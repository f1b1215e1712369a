route-4: the clean run with the clock ECO
=========================================

``make signoff`` in a clean clone of 8e62fa8 with an empty build folder, eight threads, started at 02:55 UTC and not stopped or resumed. It differs from route-3 only in the ECO stage, which now balances the core_clk leaves on the extracted layout and splits leaves that are slow at tt (a0ffa2a, runs/eco-3.rst). Every stage up to routing gave route-3's figures line for line, because its inputs were unchanged and the thread count was the same. The flow stages took 8,413 s (2 h 20 min).

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Figures
   * - synthesis
     - 82
     - 10,205 flops, 0.4845 mm2 of cells
   * - floorplan, scan, global placement
     - 55, 5, 112
     - core 2950.44 x 1844.16 um, 45.91% (45.97% with the pin drivers)
   * - placement
     - 310
     - as route-3
   * - clock tree
     - 238
     - core_clk 3.687 to 4.178 ns, skew 0.492 ns; ctl_clk 3.697 to 3.780 ns (placement parasitics)
   * - routing
     - 5,893
     - 0 overflow; setup +0.156 ns and hold +0.022 ns at global route; core_clk 3.607 to 4.183 ns; 0 violations at the end
   * - ECO
     - 1,568
     - extracted setup +0.490 ns, hold +0.007 ns before repair; 106 leaves padded with 112 clkbuf_2, one clkbuf_8 leaf split; 1 hold buffer, 3 cells resized and 1 buffer for slew; 154 nets rerouted, 0 violations, 0 antenna violations
   * - final views
     - 150
     - GDS of 163 MB, SPEF at three corners

The ECO's log lines are those of the eco-3 trial on route-3's routed database, and the LEF and Liberty that it leads to are equal to the ones that trial built and 8e62fa8 committed:

::

   eco: leaf core_clk_gate_u_ldpc_gated_clk_1_tap_1_5_4_net at 154.3 ps at tt
   eco: extracted before repair, setup wns 0.490 tns 0.000, hold wns 0.007 tns 0.000 ns
   eco: core_clk 3.318 to 4.035 ns at ss before the clock ECO
   eco: 106 leaves padded with 112 clkbuf_2
   eco: leaf core_clk_gate_u_ldpc_gated_clk_1_tap_1_5_4_net split, 5 of 10 sinks to a second clkbuf_8
   eco: 154 nets rerouted

Routing took 1,022 s less than on route-3, with the same iterations and violation counts, because fewer jobs ran beside it.

runs/layout.png and runs/clock.png are drawn from route-4's final database by scripts/layout_pictures.py (1,216 clock cells, 9,111 sinks). runs/congestion.png is route-3's, whose global route route-4 repeats.
