kind = "block"
kit = "sky130hd"
cells = 72000                      # twice the planned 36,000 placed cells

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "sym_clk"
modes = ["func"]
period_ns = 15.2737
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# PORT BUDGETS

[[timing.port]]
name = "sym_t*"
modes = ["func"]
input_ns = [0.0, 6.9]

[[timing.port]]
name = "msg_t*"
modes = ["func"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# LAYERS AND SUPPLY

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# THROUGHPUT

[[goal]]
figure = "bench_ldpc_r12_cycles"
max = 2000

# OUTLINE
# Fixed at RTL freeze: 1.6:1 with the frozen design's synthesized cells and the
# ten macros filling 46% of the core (2950.44 x 1844.16 um core, 5.543 mm2 die).

[[goal]]
figure = "die_area_um2"
min = 5500000
max = 5560000
