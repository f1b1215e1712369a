read_db $::env(FINAL_DIR)/ndec.odb
read_liberty $::env(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(KIT_DIR)/sram/*_ss.lib]] { read_liberty $lib }

# With the driving cell the SDC as signed off, without it as the model reads it.
set sdc [open constraints/ndec_func.sdc]
set text [read $sdc]
close $sdc
if {$::env(DRIVER) eq "none"} {
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
}
set copy [open $::env(WORK)/measure_func.sdc w]
puts -nonewline $copy $text
close $copy
read_sdc $::env(WORK)/measure_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_DIR)/ndec_ss_100C_1v60.spef

report_worst_slack -max -digits 4
set sink [get_pins $::env(SINK)]
set root [get_pins core_clk_root/A]
proc show {label} {
  global sink root
  puts [format "measure: %-28s sink %.4f  root input %.4f  root output %.4f  port slew %.4f" $label \
    [get_property $sink arrival_max_rise] [get_property $root arrival_max_rise] \
    [get_property [get_pins core_clk_root/Y] arrival_max_fall] [get_property [get_ports core_clk] slew_max_rise]]
}

if {$::env(DRIVER) eq "none"} {
  show "ideal edge, derated"
  set_input_transition -rise $::env(RISE_SLEW) [get_ports core_clk]
  set_input_transition -fall $::env(FALL_SLEW) [get_ports core_clk]
  show "pin slew, derated"
  unset_timing_derate
  show "pin slew, no derate"
  report_checks -from [get_pins $::env(SINK)] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 4
  set_input_transition 0 [get_ports core_clk]
  show "ideal edge, no derate"
} else {
  show "driver, derated"
  report_checks -from [get_pins $::env(SINK)] -path_delay max -format full_clock_expanded \
    -fields {slew cap} -digits 4
  unset_timing_derate
  show "driver, no derate"
}
