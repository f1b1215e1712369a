cts-1: first clock tree and global route, on a copy of place-1
==============================================================

The clock-tree, routing and final scripts (flow/cts.tcl, flow/clock_trunk.tcl, flow/clock_balance.tcl, flow/route.tcl, flow/final.tcl and flow/backend.mk) were developed on a copy of place-1's database, on four threads, outside make. They are committed as they stood at the end of the session; ``make cts route final`` has not been run with them, and the figures below come from their development runs.

The stock tree builder below an own trunk was abandoned. At ss each clock stage costs 0.3 to 0.6 ns, and its subtrees were three to five clkbuf_8 levels deep (the LDPC's gated net of 3,808 sinks took 4.4 ns below its gate). The tree is now built to the leaves by script: a clkinv_8 spine on the mid-line, ribs, and local inverter trees, with balancing pads in front of early taps. After the tree, the SDC is read again in a new session (reading it in the tree's own session crashed OpenSTA in delaysInvalidFromFanin), then setup and hold repair and detailed placement. Setup WNS 0 (core_clk +0.049 ns) and hold WNS 0 with 13 hold buffers.

.. list-table:: Latency and skew at the flops and macro clock pins, placement parasitics (scripts/check_clock)
   :header-rows: 1

   * - Corner
     - core_clk (ns)
     - ctl_clk (ns)
     - sym_clk (ns)
   * - ss
     - 3.852 to 4.206, skew 0.354
     - 4.037 to 4.114
     - 1.820 to 1.942
   * - tt
     - 2.176 to 2.428, skew 0.252
     - 2.302 to 2.348
     - 1.058 to 1.132
   * - ff
     - 1.492 to 1.705, skew 0.213
     - 1.568 to 1.600
     - 0.742 to 0.795

Skew is within 0.6 ns everywhere, but core_clk and ctl_clk miss the 3.5 ns latency limit at ss by about 0.7 ns.

Global route with the stock-like adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 ended after 22 minutes with 71 overflows (GRT-0116), all in the Viterbi page buffer under APP0. With 0.45, 0.35, 0.1 and 0.1 it routed in 2 min 9 s with no overflow. Timing at global route: worst slack -1.228 ns before repair, -0.212 ns after repair_timing, and -0.354 ns (TNS -3.84 ns) after antenna repair (4,189 plus 226 diodes), hold WNS +0.021 ns. The worst path is the LDPC scoreboard (next_set to countdown[68], 30 levels), which had +0.12 ns at placement. Global-route parasitics moved the clock skew from 0.35 to 0.49 ns and core_clk's latency to 3.768 to 4.254 ns at ss.

Not run: detailed routing, fill, GDS, extraction and the whole sign-off.
