cts-4: a fourth clock tree, with the gates cloned at their registers
=====================================================================

route-4's tree builds at 3.687 to 4.178 ns on its own placement with placement parasitics at ss, 3.914 ns after the arrival at the port, and came to 4.035 ns extracted. Each of the five clock gates was one cell. The LDPC gate clocked 3,808 registers spread over 1.6 by 0.5 mm through a feed of 1.2 mm and three loaded stages, and the spine stages carried three to five loads at 0.36 to 0.48 ns for 540 to 770 um. cts-3 showed that reshaping the gated trees alone gains about 0.1 ns once routed.

The fourth design is in doc/plan.rst ("Clocks"). Its flow changes (flow/cts.tcl and flow/clock_trunk.tcl) are kept in runs/cts-4.diff against 88a22f0 and apply with ``git apply``. They are not in the flow of release 1.1, whose layout is route-4's. The registers of every gate are cut into clusters of at most 64 within 400 um, and a copy of the gate (sdlclkp_4, with the original GATE and SCE nets) sits at each cluster with one inverter and at most four leaves below it. That gives 100 gates on route-4's placement: 60 LDPC, 21 Viterbi datapath, 9 Viterbi metric, 8 GF buffer and 2 GF datapath. Clones are grouped into regions of at most nine, whose node drives feeders of three. The other sinks form regions of at most 480 band sinks, or the channel pins of one gap column. Every region node has a line of its own with one load a wire. Four express lines start at the root, four fans beside the root carry six heads each, and the remaining lines branch off the nodes of earlier lines. The lines are laid out one at a time, always for the region that the table model puts latest. The stage's repair session now runs repair_design first, which buffered the clones' enable and scan-enable nets (14 buffers in 6 nets) and left no slew, capacitance or fanout miss. The stage reports the latest sink less the arrival at the port beside the current figure.

Each trial ran flow/cts.tcl on route-4's placed database (/var/cache/ndec-clean5/build/ndec/place/ndec.odb) in a build folder of its own, on three threads. A trial that was plainly worse was stopped once the windows before balancing were printed. The figures are the stage's own lines at ss with placement parasitics, and for the kept tree also those of flow/route.tcl with ``GLOBAL_ONLY=1``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest sink before balancing (ns)
     - core_clk after repair (ns)
   * - 1
     - Express lines to the three latest regions, every other line branching off one more line from the root
     - 4.25
     - 3.592 to 4.136 (stopped before repair)
   * - 2
     - Two fans of six heads beside the root
     - 3.83
     - stopped
   * - 3
     - A gated line takes one stage less, up to 1,200 um, instead of one more; four express lines
     - 3.78
     - stopped
   * - 4
     - The region that the best free source still leaves latest is laid out next
     - 3.97
     - stopped; the Viterbi regions near the pin came last and found the fans full
   * - 5
     - Three fans of eight heads
     - 3.694
     - 3.083 to 3.653; global route 3.061 to 3.842
   * - 6
     - Regions of six clones driven by their node, no feeders, four fans
     - 3.722
     - stopped
   * - 7
     - As 6, with feeders only where a line leaves its node inverted, and 1,000 um stages
     - 3.718
     - 3.064 to 3.716, skew 0.652
   * - 8
     - As 5, with a line in y first where its x leg would cross a macro
     - 3.694
     - 3.083 to 3.653; global route 3.063 to 3.817
   * - 9
     - As 8, with lines into the channels along the west edge instead of through the gaps
     - 3.694
     - 3.083 to 3.653; global route 3.031 to 3.809
   * - 10
     - As 9, counting the delays measured below region nodes and five express lines
     - not printed
     - 3.102 to 3.738; a CHK2 read register on a fan line came last
   * - 11 (kept)
     - As 9, with four fans of six heads instead of three of eight
     - not printed
     - 3.025 to 3.602; global route 2.907 to 3.753

The kept tree against route-4's tree and the kept variant of cts-3 (cts-3 on route-3's placement, which route-4 repeats):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4's tree
     - cts-3, last spine node kept
     - cts-4
   * - core_clk at the clock-tree stage (ns)
     - 3.687 to 4.178
     - 3.611 to 4.036
     - 3.025 to 3.602
   * - Latest sink less the port's arrival, tree stage (ns)
     - 3.914
     - not measured
     - 3.339
   * - Skew, tree stage (ns)
     - 0.492
     - 0.425
     - 0.577
   * - core_clk at global route (ns)
     - 3.607 to 4.183
     - 3.560 to 4.101
     - 2.907 to 3.753
   * - Latest sink less the port's arrival, global route (ns)
     - not logged (about 3.9)
     - not measured
     - 3.482
   * - Skew, global route (ns)
     - 0.576
     - 0.541
     - 0.846
   * - ctl_clk at the clock-tree stage and at global route (ns)
     - 3.697 to 3.780; 3.778 to 3.868
     - not recorded
     - 3.110 to 3.266; 3.118 to 3.282
   * - Register clock-pin slew at tt, placement parasitics (ps)
     - 137.3 (HAS clk1 164.5)
     - not measured
     - 121.8 (CHK0 clk1 162.4)
   * - Register clock-pin slew at tt, global-route parasitics (ps)
     - not measured
     - not measured
     - 123.6 (CHK0 clk1 163.2), from a second global route of the stage's database
   * - Setup and hold slack, tree stage (ns)
     - -0.122 and +0.018
     - not recorded
     - +0.259 and +0.021
   * - Setup and hold slack, global route (ns)
     - +0.156 and +0.022
     - +0.045 and not recorded
     - +0.188 and +0.001
   * - Clock gating checks at ss and ff, tree stage (ns)
     - not measured
     - not measured
     - setup +6.125, hold +0.621 at the worst of 100 gates

The stage lines of the kept tree::

   cts: gate u_ldpc/u_gate/u_cell cut into 60 clusters
   cts: core_clk sinks on 453 taps, 100 clock gates, 48 regions
   cts: core_clk latency 3.025 to 3.602 ns at ss, skew 0.577 ns, 3.339 ns from the port, latest u_has/u_engine/buffer[1][28]$_DFF_P_/CLK
   cts: setup wns 0.259 tns 0.000, hold wns 0.021 tns 0.000 ns
   route: core_clk latency 2.907 to 3.753 ns at ss, skew 0.846 ns, 3.482 ns from the port, latest u_has/u_engine/buffer[4][8]$_DFF_P_/CLK
   route: ctl_clk latency 3.118 to 3.282 ns at ss, skew 0.163 ns, 3.115 ns from the port, latest u_ctl/u_regs/gf_coef[162]$_DFFE_PN0P_/CLK
   route: global route, setup wns 0.188 tns 0.000, hold wns 0.001 tns 0.000 ns

The latest sink at the tree stage is a GF buffer register behind a clone, with these outputs (arrival of the clock edge at each cell's output, ns)::

   core_clk_root                          clkinv_8   fo 8                 0.678
   core_clk_fan_4                         clkinv_8   fo 6                 1.009
   core_clk_region_16_line_1              clkinv_8   fo 1  1,140 um       1.493  slew 0.483
   core_clk_region_16_line_2              clkinv_8   fo 1  1,138 um       2.106  slew 0.496
   core_clk_region_16                     clkinv_8   fo 3    245 um       2.524
   core_clk_region_16_feed_2              clkinv_8   fo 3    124 um       2.721
   u_has/u_engine/u_buffer_gate/u_cell_clone_2  sdlclkp_4             3.117
   core_clk_gate_..._buffer_clk_clone_2   clkinv_8   fo 4    140 um       3.371
   ..._clone_2_tap_4 (leaf)               clkinv_8   fo 15   178 um       3.599

For trial 9, a second global route of the stage's database in a session of its own gave 3.049 to 3.813 ns with the latest register on the same path. Its 0.16 ns of growth from the tree stage is spread over that path: 0.035 ns at the root, 0.036 ns in the second 1,142 um stage (0.65 ns with 0.57 ns of slew), 0.042 ns at the region node and the rest below it.

The design gains 0.58 ns at the tree stage and 0.43 ns at global route over route-4's tree, and it does not reach the aim. The budget put the latest register at 3.42 ns, but the root ended with eight loads (0.41 ns) and the fans with six heads each (0.33 ns), a fan stage that the budget did not have, and the stages of 1,140 um that the parity of a gated line chose cost 0.48 to 0.61 ns. In trial 9 the gated regions on fan lines ended between 3.2 and 3.66 ns and the north-east band regions on express lines between 3.26 and 3.44 ns, and moving one of them to the root put another later (trial 10). At global route the latest sink is 3.753 ns as scripts/check_clock counted on 88a22f0, with the port's buf_2 delay included, and 3.482 ns from the pin, as the check counts since measure-1. The trials were judged by the first figure, so the design was not taken to detailed routing. Detailed routing took 98 minutes on eight threads in route-4 and was not started on three.

Skew at global route is 0.846 ns against 0.577 ns at the tree stage: the early end came down to 2.907 ns while the far lines grew by 0.15 ns. The routed clock ECO pads leaves whose earliest sink is more than 0.5 ns ahead of the latest, and it would have to take about 0.25 ns off that spread. That was not tried. ctl_clk's skew rose from 0.084 to 0.156 ns at the tree stage with the fourth fan; the cause was not traced.

On the netlist of the tree-stage database, scripts/scan_shift shifts every chain through the clones (10 chains, 10,205 flops) and scripts/xprop_check leaves no control output unknown after reset. The committed flow rebuilt the kept tree with the same figures line for line.

Not run or not checked: detailed routing, extraction, the clock ECO and sign-off on this tree; the rtl and equivalence checks and the gate simulation of the bench with the cloned gates (the clones share the original enable and scan-enable nets, so the next state of every register is unchanged, but no equivalence tool has confirmed it); hold at ff on the data paths after routing. scripts/check_cells (114,606 cells, none excluded) and scripts/check_targets pass on the tree-stage database. scripts/check_clock on that database fails at ss in both modes on core_clk only (3.602 ns), with skew 0.577, 0.328 and 0.234 ns at ss, tt and ff. The check of main at 3c9c16a, which measures from the clock pin, passes on the same database in both modes at every corner, with core_clk at 2.762 to 3.339 ns at ss behind a port arrival of 0.263 ns. At global route the same measure is 3.482 ns by the stage's line, 0.018 ns inside the limit, with a skew that the ECO must still bring under 0.6 ns.
