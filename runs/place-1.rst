place-1: first placement of the committed design
================================================

``make place`` on the committed RTL, with the pin drivers' first stage at clkinv_4. The run was made at 993a497 and repeated at 4f234ed (fanout buffers renamed), with the same figures to the last digit. Core 2951.82 x 1844.16 um, 46.00% at the floorplan (check_floorplan 46.02%, aspect 1.601).

The first attempt stopped in repair_design, which sat 20 minutes in its first iteration building a Steiner tree for ``scan_en`` with 10,166 loads. flow/fanout.tcl now builds a buf_8 tree (32 loads a buffer, split by placement) on every net of 128 loads or more before repair. The clock gates and the first inverter of each pin driver are no longer dont_touch, because a dont_touch load stopped the resizer (RSZ-3006); check_targets verifies that they survive. The dout1 capture registers are moved to their pins before repair.

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack (ns)
     - Where
   * - core_clk
     - +0.120
     - u_ldpc/u_ctrl/u_scoreboard next_set to countdown[73], 30 levels
   * - core_clk, port
     - +0.271
     - msg_tready to u_out/msg_tdata[21]
   * - ctl_clk
     - +1.467
     - u_core_reset/stage2 to u_ctl/u_regs/ctl_irq
   * - sym_clk
     - +3.394
     - sym_tvalid to u_sym_in/hold_word[36]
   * - SRAM read (estimate)
     - +4.970
     - u_deint dout1[3] to rd_data[3]
   * - hold at ff, ideal clocks
     - +0.166
     - reset synchronizer stage1 to stage2

WNS and TNS are 0, so the placement target (core_clk WNS no worse than -0.625 ns) is met. 69,307 placed cells (taps aside), 0.586 mm2, utilization 48.8%. No Liberty slew, capacitance or fanout violation.

Misses:

- Every one of the 203 SRAM address and mask pins is over its 0.04 ns slew limit, at 0.0419 to 0.0453 ns (median 0.0427) as the SRAM's Liberty measures it. The SRAM measures slew from 10% to 90% and the cells from 20% to 80%, so the pin sees 1.33 times the driving cell's own figure. Before the first stage became clkinv_4 the pins were at 0.046 to 0.065 ns. A clkinv_8 first stage, tried in place, gave a mean of 0.0408 and 185 pins over.
- The macros are not flush with the core edge. Flush rows with the 6.9 um grid rule leave rows of under 14 um that get no taps, and the bottom-edge address and mask pins then have no row for their clkinv_8 (the floorplan stops with "no free row spot near (74.91, 17.47) for u_deint/u_sram/u_wr_addr_driver/g_bit[0].u_last"). The flow keeps a 50 um outer channel, which also holds the write-side registers.

On the placed database at 4f234ed, scripts/scan_shift shifted a pattern through each of the ten chains (eight on core_clk of 1,124 to 1,125 flops, 481 on ctl_clk, 723 on sym_clk, 10,198 flops in all), and each emerged after exactly its chain length. Its first attempt could not run: write_verilog gave a fanout buffer and its net the same name, which Icarus refuses, so the buffers now take a suffix. check_targets passed on the legalized database, halos included.

The clock tree, routing and GDS were not run. The layout picture (runs/layout.png) is of this run, drawn by scripts/layout_image.py.
