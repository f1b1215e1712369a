# CLOCKS
# The tester shifts every chain at 20 MHz.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name ctl_clk -period 50.0 [get_ports ctl_clk]
create_clock -name sym_clk -period 50.0 [get_ports sym_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, used at every corner, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# TEST MODE
# Shift mode: every flop takes SCD, clock gates are open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds every reset pin inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n ctl_rst_n sym_rst_n}]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports *]

source /opt/signoff/sdc.tcl

# PORTS
# Every port, test or functional, gets 10 ns of the 50 ns period outside the
# block, against the clock of the registers behind it.
set core_side [at_mean_arrival core_clk]
set ctl_side [at_mean_arrival ctl_clk]
set sym_side [at_mean_arrival sym_clk]

set core_inputs [get_ports {msg_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7]}]
set core_outputs [get_ports {msg_tdata[*] msg_tlast msg_tvalid scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ctl_inputs [get_ports {ctl_awaddr[*] ctl_awvalid ctl_wdata[*] ctl_wstrb[*] ctl_wvalid ctl_bready
  ctl_araddr[*] ctl_arvalid ctl_rready scan_in[8]}]
set ctl_outputs [get_ports {ctl_awready ctl_wready ctl_bresp[*] ctl_bvalid ctl_arready ctl_rdata[*]
  ctl_rresp[*] ctl_rvalid ctl_irq scan_out[8]}]
set sym_inputs [get_ports {sym_tdata[*] sym_tuser[*] sym_tlast sym_tvalid scan_in[9]}]
set sym_outputs [get_ports {sym_tready scan_out[9]}]

foreach {side inputs outputs} [list $core_side $core_inputs $core_outputs $ctl_side $ctl_inputs $ctl_outputs \
    $sym_side $sym_inputs $sym_outputs] {
  set_input_delay {*}$side -max 10.0 $inputs
  set_input_delay {*}$side -min 0.0 $inputs
  set_output_delay {*}$side -max 10.0 $outputs
  set_output_delay {*}$side -min 0.0 $outputs
}

# SYMBOL FIFO CROSSING
# sym_clk stays asynchronous to core_clk, and no chain crosses between them.
# The functional crossing keeps its bound of one core_clk period.
set core_period [get_property [get_clocks core_clk] period]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sym_clk]

# A hold check between asynchronous clocks has no meaning, and the bounds above stay.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sym_clk]
