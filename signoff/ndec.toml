include = "signoff/ndec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ndec/synth/ndec.v"
odb = "build/ndec/final/ndec.odb"
gds = "build/ndec/final/ndec.gds"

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

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "ctl_rst_n", "sym_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous and are sampled by two-flop reset synchronizers"
