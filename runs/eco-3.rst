eco-3: clock ECO tried on route-3's routed database
===================================================

signoff-3 left two clock misses that come from balancing the tree on placement estimates: core_clk skew of 0.717 ns at ss against 0.6 ns, and ten register clock pins at 154.3 ps at tt against 150 ps, all on one clkbuf_8 leaf of the LDPC gated clock. We compared every core_clk sink's arrival at ss with placement estimates against the extracted arrival on route-3. The estimate is later by 0.04 to 0.59 ns, and the error depends on the subtree. It is about 0.1 ns on the LDPC gated tree, which holds the latest sinks, and 0.3 to 0.5 ns on the Viterbi, deinterleaver and west-node subtrees, which hold the earliest. No single wire-RC setting removes the spread. Placement estimates with met3 RC on every clock wire, with met4 RC, and with the mean of the two gave errors with a standard deviation of 0.117, 0.160 and 0.129 ns. The balance therefore moved to the routed layout.

flow/eco.tcl now extracts tt as well as ss and ff. Before the repairs it does two things:

- Every leaf whose earliest sink is more than 0.5 ns ahead of the latest core_clk sink gets one to three clkbuf_2 in front of its driver, enough to bring it within 0.45 ns. Each pad is counted at its delay from the kit's ss tables, less what the driver gains from the pad's sharper slew. No pad may lift the leaf's latest sink past the latest sink of all.
- Every leaf with a register clock pin over 140 ps at tt gets a second driver of the same cell, placed at the middle of half its sinks.

The new nets are routed like any other net that the ECO changes. The trial ran flow/eco.tcl and flow/final.tcl of a0ffa2a by hand on route-3's routed database, on four threads in a folder of its own. It was followed by scripts/check_clock on the three extracted corners and by ``signoff run --only clocks,slack,electrical``. The commit message of a0ffa2a calls this trial eco-1.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3 (route-3)
     - eco-3
   * - core_clk latency at ss (ns)
     - 3.319 to 4.036
     - 3.475 to 4.035
   * - core_clk skew at ss (ns)
     - 0.717
     - 0.560
   * - ctl_clk latency at ss (ns)
     - 3.643 to 3.734
     - 3.647 to 3.737
   * - Worst register clock-pin slew at tt (ps)
     - 154.3 (10 pins over 150)
     - 141.0
   * - Setup and hold slack (ns)
     - +0.489 ss, +0.029 ff
     - +0.489 ss, +0.030 ff
   * - SRAM address and mask pins over 0.04 ns
     - 86, worst 0.0435 ns
     - 86, worst 0.0435 ns

What the stage did, from its log::

   eco: leaf core_clk_gate_u_ldpc_gated_clk_1_tap_1_5_4_net at 154.3 ps at tt
   eco: extracted before repair, setup wns 0.490 tns 0.000, hold wns 0.007 tns 0.000 ns
   eco: core_clk 3.318 to 4.035 ns at ss before the clock ECO
   eco: 106 leaves padded with 112 clkbuf_2
   eco: leaf core_clk_gate_u_ldpc_gated_clk_1_tap_1_5_4_net split, 5 of 10 sinks to a second clkbuf_8
   eco: 154 nets rerouted

The hold repair then added one buffer, and the electrical repair resized three cells and added one buffer. The detailed route reached zero violations, and one antenna round left no antenna violation. On four threads the stage took 46 minutes.

The sign-off's clocks check then passed every item except the pending row for the tt slew, which no longer covered a failure and has been removed. The register-pin slew at tt peaks at 141.0 ps on a clkinv_8 leaf (core_clk_mid_3_tap_2_5) that stood at 140 ps before the ECO. The clkbuf_8 leaf that feeds the HAS store's clk1 pin also reaches 166.3 ps at that pin. The macro pin is outside the register bar, and the electrical check found no slew miss on it.

Weak points:

- The pad model overstated the gain of a single clkbuf_2 in front of a clkinv_8 leaf by up to 0.19 ns on the leaves that we matched by name (15 of the 106; the mean error was 0.044 ns). The leaves with the largest errors still came out at 3.59 ns or later.
- The earliest sinks after the ECO (3.475 ns, u_deint's SRAM read register and pending nibble) belong to leaves that stood just above the pad threshold and came up to 0.07 ns earlier once their neighbours were padded. The skew margin is therefore 0.04 ns. A threshold of 0.45 ns would also catch them, but that setting was not tried.
- The latency limit of 3.5 ns is untouched, because the ECO can only delay sinks. It remains the listed miss of check_clock.
