source flow/setup.tcl
source flow/clock_trunk.tcl
read_db $::env(IN_DB)
apply_design_settings
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set reports $::env(REPORTS)
set block [ord::get_db_block]

# GLOBAL ROUTE
# At this size the stock 0.2 on every layer leaves met1 and met2 so full
# that detailed routing takes hours, and met1 gives up most of its tracks to
# the cells' pins and rails anyway. 0.6, 0.45, 0.2 and 0.15 left 71 overflows
# in the Viterbi page buffer under APP0, so met3 and met4 keep more.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 10 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# ANTENNAS
# The SRAMs' pins carry the gate area of their run-time LEF, so nets into
# them are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# ELECTRICAL REPAIR
# The diodes load their nets, and each incremental route after a repair
# lengthens some nets again: on the first routed layout 67 pins were over
# their limit after the only pass, all on weak drivers of long select nets.
# A second pass repairs what the first one's routing left.
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 20
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/congestion_electrical.rpt
}

# SETUP AFTER ELECTRICAL REPAIR
# The electrical passes buffer and resize without looking at setup, and on
# the second routed layout they took the message-ready port paths from
# +0.006 ns to -0.296 ns. Extraction cost those paths another 0.2 ns, and the
# ECO stage cannot repair on extracted wires, so setup is repaired here with
# that much margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 0.0 -max_buffer_percent 10 -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_setup.rpt

global_connect
estimate_parasitics -global_routing
source flow/timing_report.tcl
report_clock_windows route
puts [format "route: global route, setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
write_guides $reports/route.guide
write_db $::env(OUT_DB).global
if {[info exists ::env(GLOBAL_ONLY)] && $::env(GLOBAL_ONLY)} { exit }

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -output_maze $reports/maze.log -droute_end_iter 64 -verbose 1

# Diodes the router's own wiring still needs, then a repair pass.
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/antennas.rpt]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/antennas.rpt
global_connect

# REPORTS
set violations 0
set handle [open $reports/drc.rpt]
foreach line [split [read $handle] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
close $handle
puts "route: $violations router violations"
write_db $::env(OUT_DB)
