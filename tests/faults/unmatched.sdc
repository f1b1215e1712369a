# deliberate test bug: the functional constraints and one exception on a port that does not exist
source constraints/ndec_func.sdc
set_false_path -hold -from [get_ports sym_tstrb]
