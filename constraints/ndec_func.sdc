# CLOCKS
create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name ctl_clk -period 25.0 [get_ports ctl_clk]
create_clock -name sym_clk -period 15.2737 [get_ports sym_clk]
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
# Functional mode: the chains are idle and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# PORT ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports *]

source /opt/signoff/sdc.tcl

# SYMBOL INPUT
set sym_side [at_mean_arrival sym_clk]
set_input_delay {*}$sym_side -max 6.9 [get_ports {sym_tdata[*] sym_tuser[*] sym_tlast sym_tvalid}]
set_input_delay {*}$sym_side -min 0.0 [get_ports {sym_tdata[*] sym_tuser[*] sym_tlast sym_tvalid}]
set_output_delay {*}$sym_side -max 6.9 [get_ports sym_tready]
set_output_delay {*}$sym_side -min 0.0 [get_ports sym_tready]

# MESSAGE OUTPUT
set core_side [at_mean_arrival core_clk]
set_output_delay {*}$core_side -max 5.6 [get_ports {msg_tdata[*] msg_tlast msg_tvalid}]
set_output_delay {*}$core_side -min 0.0 [get_ports {msg_tdata[*] msg_tlast msg_tvalid}]
set_input_delay {*}$core_side -max 5.6 [get_ports msg_tready]
set_input_delay {*}$core_side -min 0.0 [get_ports msg_tready]

# CONTROL PORT
set ctl_side [at_mean_arrival ctl_clk]
set ctl_inputs [get_ports {ctl_awaddr[*] ctl_awvalid ctl_wdata[*] ctl_wstrb[*] ctl_wvalid ctl_bready
  ctl_araddr[*] ctl_arvalid ctl_rready}]
set ctl_outputs [get_ports {ctl_awready ctl_wready ctl_bresp[*] ctl_bvalid ctl_arready ctl_rdata[*]
  ctl_rresp[*] ctl_rvalid ctl_irq}]
set_input_delay {*}$ctl_side -max 10.0 $ctl_inputs
set_input_delay {*}$ctl_side -min 0.0 $ctl_inputs
set_output_delay {*}$ctl_side -max 12.5 $ctl_outputs
set_output_delay {*}$ctl_side -min 0.0 $ctl_outputs

# SCAN PORTS
# Chains 0 to 7 are on core_clk, 8 on ctl_clk and 9 on sym_clk. The chains
# are idle in this mode, and their ports take the message output's budget.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
foreach {side inputs outputs} [list $core_side $core_scan_in $core_scan_out $ctl_side [get_ports {scan_in[8]}] \
    [get_ports {scan_out[8]}] $sym_side [get_ports {scan_in[9]}] [get_ports {scan_out[9]}]] {
  set_input_delay {*}$side -max 5.6 $inputs
  set_input_delay {*}$side -min 0.0 $inputs
  set_output_delay {*}$side -max 5.6 $outputs
  set_output_delay {*}$side -min 0.0 $outputs
}

# RESET PINS
set reset_pins [get_ports {core_rst_n ctl_rst_n sym_rst_n}]
set core_period [get_property [get_clocks core_clk] period]

# The reset pins are asynchronous to every clock and enter only through the
# first stage of a reset synchronizer, so they get a delay bound and no hold check.
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# SYMBOL FIFO CROSSING
# sym_clk is asynchronous to core_clk. The Gray pointers cross through two-flop
# synchronizers and the FIFO words are read only after the synchronized write
# pointer shows them, so both directions get a delay bound of one core_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sym_clk]

# A hold check between asynchronous clocks has no meaning, and the bounds above stay.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sym_clk]
