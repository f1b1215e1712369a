# TIMING REPORT
# Setup at ss with the scan flops, clock gates, derates and uncertainty of
# the SDC, ideal clocks before the tree. SRAM read paths rest on the typical
# view with its 10% derate, so their slack is an estimate.
set block [ord::get_db_block]

proc clock_slack {clock side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -corner ss \
      -to [all_registers -clock $clock -data_pins]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

set summary [open $reports/timing.txt w]
puts $summary "setup slack at ss (ns)"
foreach clock {core_clk ctl_clk sym_clk} {
  puts $summary [format "  %-8s worst %s" $clock [clock_slack $clock max]]
}
puts $summary [format "  all      wns %.3f tns %.3f" [sta::worst_slack_cmd max] [sta::total_negative_slack_cmd max]]

set reads [get_pins -quiet -hierarchical */u_macro/dout1*]
set read_paths [find_timing_paths -path_delay max -through $reads -group_path_count 1 -corner ss]
puts $summary [format "  SRAM read (estimate) %s" \
  [expr {[llength $read_paths] ? [get_property [lindex $read_paths 0] slack] : "none"}]]

set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cells
}
puts $summary [format "cells %d (taps and fill aside), area %.0f um2" $cells $cell_area]
close $summary

report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout} -digits 3 \
  > $reports/setup_paths.txt
report_checks -path_delay max -through $reads -group_path_count 5 -corner ss -fields {slew cap} -digits 3 \
  > $reports/sram_read_paths.txt
report_checks -path_delay min -group_path_count 5 -corner ff -digits 3 > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# SRAM address and mask pins: slew against the kit's 0.04 ns, which the flow's view leaves out.
set pins [open $reports/sram_pin_slew.txt w]
set worst 0.0
foreach pin [get_pins -hierarchical {*/u_macro/addr0[*] */u_macro/addr1[*] */u_macro/wmask0[*]}] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} { set worst $slew }
  puts $pins [format "%-50s %.4f" [get_full_name $pin] $slew]
}
close $pins
puts [format "timing: SRAM address and mask pins, worst slew %.4f ns at ss" $worst]
puts [exec cat $reports/timing.txt]
