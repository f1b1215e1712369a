source constraints/ndec_func.sdc

# No clock tree meets this slew limit.
set_max_transition 0.02 -clock_path [all_clocks]
