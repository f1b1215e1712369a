cts-2: clock-tree trials on the rebuilt placement
================================================

The placement of the frozen RTL (synthesis with register arrays kept as words, the fixed outline, long-net buffering and the third SRAM pin-driver attempt) was built by ``make place`` and each clock-tree variant was run on it by ``flow/cts.tcl`` into a folder of its own, on six or eight threads. Figures are core_clk's latency at ss with placement parasitics after timing repair, as the stage prints them. route-1's tree built at 3.889 to 4.212 ns (skew 0.323 ns) on its own placement and came out at 3.476 to 3.970 ns (skew 0.494 ns) once routed and extracted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk (ns)
     - Skew (ns)
     - ctl_clk (ns)
   * - 0
     - Leaves of 16 (clkinv_8) and 10 (clkbuf_8) sinks; each gate at the column nearest its registers' middle; taps lined up 0.3 ns before the latest window middle; tree only, no timing repair
     - 3.934 to 4.287
     - 0.353
     - 3.963 to 4.029
   * - 1
     - As 0 with leaves halved above 250 um and the gates back at the first column at or east of their registers' west end
     - 3.875 to 4.260
     - 0.385
     - 3.840 to 4.029
   * - 2
     - Tap count and leaf cell chosen by a table model that counts the node's own load; trunk at minimum width; gate rule back at the registers' west end
     - 3.881 to 4.258
     - 0.377
     - 3.880 to 3.982
   * - 3
     - Taps lined up on their latest sink, 0.3 ns before the latest
     - 3.779 to 4.246
     - 0.466
     - 3.840 to 4.029
   * - 4
     - Target the latest sink itself, pads never past it
     - 3.775 to 4.415
     - 0.640
     - 3.837 to 3.944
   * - 5
     - As 4 with a pad passing its target by at most 0.3 of a step, and a local node for the west node's sinks
     - 4.083 to 4.473
     - 0.391
     - 3.970 to 4.140
   * - 6 (kept)
     - As 5 with the target 0.3 ns before the latest sink
     - 3.772 to 4.195
     - 0.422
     - 3.731 to 3.866

What the trials showed:

- The unpadded tree reaches 4.1 to 4.4 ns at its latest taps: the north-east band node (436 sinks on five taps, one net of 964 um at 0.62 ns of slew), the east end of the LDPC gated spine and the Viterbi page buffer. The table model of trial 2 chose the same structure for these nodes, so the local trees were near their best under the kit's clkinv_8; the time goes into the trunk, at 0.6 to 0.75 ns a mm with placement parasitics.
- Pads in front of early taps lighten the nodes above them, so the late taps come in earlier once the others are padded. The balance target therefore sets the latency: lined up with the latest sink (trial 5) the tree ended 0.28 ns later than with a target 0.3 ns earlier (trial 6).
- Trial 4's 0.64 ns of skew came from one tap of 169 sinks under the west node, 0.31 ns wide inside itself. A local node beside the west node splits those sinks into taps that are balanced one by one (trial 5).
- Moving the Viterbi gate to the column nearest its registers' middle (trial 0) loaded the spine node that feeds it with about a millimetre of wire (0.69 ns at that node) and sent the western registers on a round trip. The rule went back to the first column at or east of the registers' west end.

Trial 6 is the committed tree. With route-1's shift from placement to extracted parasitics it would come out at about 3.5 to 3.9 ns, so the 3.5 ns limit is still expected to miss at ss; the routed figure is in the sign-off record of the run that follows.
