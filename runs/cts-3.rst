cts-3: a third clock-tree design, judged at the clock-tree stage
===============================================================

route-3's latest core_clk sink (an LDPC lane register, 4.036 ns extracted at ss) sits behind nine clkinv_8 stages of 0.41 to 0.64 ns each. Their nets have a fanout of 5 or 6 over 300 to 935 um (half-perimeter), and their output slews run from 0.34 to 0.54 ns. The kit's ss tables give a clkinv_8 0.24 ns and 0.19 ns of slew at 0.1 pF, 0.36 ns and 0.35 ns at 0.2 pF, and 0.52 ns at 0.3 pF. Each 0.1 ns of input slew costs the next stage about 0.045 ns more, so each extra 0.1 pF on a stage costs about 0.19 ns in all. Most of that time goes into the gated spine. The spine node beside a gate drives the next spine node and its own taps, so the taps' load slows every spine node after it. The tap choice in ``grow_taps`` looks only at the node's own sinks and does not see that cost.

The third design changes the following (flow/cts.tcl and flow/clock_trunk.tcl; the diff against a0ffa2a is runs/cts-3.diff):

- The gated trees become stars instead of a spine. A gate's registers are cut into slices at most 400 um wide, each behind a branch clkinv_8 at its middle, and each branch has its own inverter beside the gate, so every long wire has one load.
- The spine has no node at the last column. Its up and down inverters hang on the previous spine node's wire, which reaches them anyway. This flips the parity of the column, so its taps can use clkinv_8 leaves.
- Gates sit four rows from the mid-line, so the wire down to their registers loads the gated tree and not a spine net that every later sink shares.
- The macro clock pins in the outer channels of the last two columns are fed by a third inverter beside the spine.
- Leaves are limited to 8 sinks within 180 um behind a clkbuf_8 and 16 within 200 um behind a clkinv_8, for the tt slew bar. The tap choice also tries 8 and 10 leaf drivers below an inverter.

Each variant was built by flow/cts.tcl from route-3's placement (each in a build folder of its own, on four threads). The figures are the stage's own lines after timing repair, with placement parasitics at ss.

.. list-table::
   :header-rows: 1

   * - Tree
     - core_clk (ns)
     - Skew (ns)
     - ctl_clk (ns)
     - Setup / hold WNS (ns)
   * - route-3 (current)
     - 3.687 to 4.178
     - 0.492
     - 3.697 to 3.780
     - -0.122 / +0.018
   * - Gated stars only
     - 3.694 to 4.178
     - 0.484
     - 3.633 to 3.715
     - +0.220 / +0.019
   * - Plus no last spine node, gates by the spine, new tap choices
     - 3.439 to 3.963
     - 0.524
     - 3.461 to 3.545
     - +0.079 / +0.021
   * - Plus one inverter a branch, outer-channel inverters, four slices
     - 3.465 to 3.934
     - 0.469
     - 3.461 to 3.545
     - +0.079 / +0.017
   * - Plus clkinv_8 leaf span of 200 um (best)
     - 3.465 to 3.921
     - 0.456
     - 3.461 to 3.545
     - +0.089 / +0.029

Seven further variants (spine nodes on every second column, clkbuf_8 branches, the LDPC gate at its registers' middle, a balance target 0.2 ns below the latest sink) moved the latest sink by no more than 0.05 ns, or made it later. The best tree has 1,024 core_clk cells against 1,098. Its worst tt clock-pin slew with placement estimates is 133 ps, where the current tree has 145 ps.

The latest sink of the best tree, with placement estimates at ss::

   core_clk_root                          clkinv_8    fo  2 hpwl  530 um  arrival 0.658  slew 0.270
   core_clk_spine_1                       clkinv_8    fo  4 hpwl  602 um  arrival 1.039  slew 0.284
   u_ldpc/u_gate/u_cell                   sdlclkp_4   fo  4 hpwl   17 um  arrival 1.678  slew 0.342
   core_clk_gate_u_ldpc_gated_clk_feed_3  clkinv_8    fo  1 hpwl 1244 um  arrival 2.243  slew 0.484
   core_clk_gate_u_ldpc_gated_clk_4       clkinv_8    fo  6 hpwl  521 um  arrival 2.913  slew 0.492
   core_clk_gate_u_ldpc_gated_clk_4_tap_3 clkinv_8    fo  9 hpwl  318 um  arrival 3.563  slew 0.526
   ..._4_tap_3_7 (leaf)                   clkinv_8    fo 16 hpwl  184 um  arrival 3.918  slew 0.197

The design lowers the latest sink by 0.26 ns at the clock-tree stage. It does not close 3.5 ns. On route-3 the LDPC gated subtree, which holds these sinks, came out only about 0.1 ns earlier once extracted, so the best tree is expected at about 3.8 ns. The LDPC gate alone drives about 1,900 registers spread over 1.3 mm, and its branch, tap and leaf stages still take 0.35 to 0.67 ns each. Cutting that further needs the gate cloned, which changes the netlist and was not tried.

The best tree was then taken through the routing stage's global route and repairs (flow/route.tcl, six threads). There it came out at 3.394 to 4.715 ns, skew 1.321 ns, with hold at -0.248 ns after the stage's repairs, against 3.607 to 4.183 ns and +0.022 ns for route-3's tree at the same point::

   route: core_clk latency 3.394 to 4.715 ns at ss, skew 1.321 ns
   route: ctl_clk latency 3.580 to 3.661 ns at ss, skew 0.081 ns
   route: global route, setup wns 0.156 tns 0.000, hold wns -0.248 tns -1.050 ns

The 700 latest sinks (4.4 to 4.7 ns) hang on the up inverter of the last column, which lost its spine node. That inverter now drives the north band node and the north-east band node over 843 um (half-perimeter) and hands on 0.87 ns of slew with global-route parasitics, where placement estimates had shown about half that. The run was stopped before detailed routing, and the design was not taken into the flow.

The same design with the spine node of the last column kept, as the current tree has it, was taken through the same two stages. It gave 3.611 to 4.036 ns (skew 0.425 ns) at the clock-tree stage and 3.560 to 4.101 ns (skew 0.541 ns) at global route, with setup at +0.045 ns, against 3.607 to 4.183 ns and +0.156 ns for route-3's tree. The gated stars therefore gain only about 0.08 ns once the wires are routed, and they cost setup margin. Cutting the LDPC subtree below 3.5 ns still needs the gate cloned. Two more points stay open. First, the skew on an extracted layout, which grew by 0.23 ns from the clock-tree stage on route-3. Second, a slew and capacitance miss at the clock-tree stage that moved from the LDPC gate's enable net to the HAS buffer gate's enable net (1.62 ns against 1.50 ns).
