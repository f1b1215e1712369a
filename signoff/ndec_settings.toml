patience = 4

# ctl_clk comes from core_clk's root and its edges fall on every second core_clk
# edge, so paths between the two are timed as synchronous paths.
related_clocks = [["core_clk", "ctl_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ndec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ndec_shift.sdc"]

# PORT BUDGETS NOT IN THE LOCKED LIMITS
# The handshake returns take the budget of their interface's other direction.
[[timing.port]]
name = "msg_tready"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "sym_tready"
modes = ["func"]
output_ns = [0.0, 6.9]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# LAYOUT DECKS
# The kit's density rules run with the DRC deck.
[decks]
density = true

# KIT VIEWS WITH ANTENNA AREAS
# The flow's run-time copies (scripts/restrict_kit.py), so that the antenna
# check reads the gate areas the flow repaired against: every SRAM input pin
# has 0.06 um2, and the diode cell, whose layout has no poly, has none.
[platform]
lef = ["$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef",
  "build/kit/lef/sky130_fd_sc_hd.lef"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ctl_bresp[0]", "ctl_rresp[0]"]
reason = "the control port answers only OKAY or SLVERR, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]"]
reason = "only full-word accesses are defined, so address bits 1:0 are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n", "sym_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and are sampled by two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_in.write_pointer_gray", "u_sym_in.read_pointer_gray"]
reason = "Gray-coded FIFO pointers through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_sym_in.sym_alive", "u_sym_in.core_alive"]
reason = "each FIFO half tells the other through a two-flop synchronizer that it has left reset"

[[crossing]]
scheme = "qualified"
from = ["u_sym_in.memory"]
reason = "FIFO words are read on core_clk only once the synchronized write pointer shows them written"
