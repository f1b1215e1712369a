# TARGETS
set target_utilization 46.0
set target_aspect 1.6

if {![file exists $::env(DB)]} {
  puts "check_floorplan: FAIL, no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $per_micron}]
set core_height [expr {double([$core dy]) / $per_micron}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]

set failed 0
puts [format "check_floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $core_width $core_height $cell_area $macro_area]
if {abs($utilization - $target_utilization) > 0.5} {
  puts [format "check_floorplan: FAIL utilization %.2f%%, target %.1f%%" $utilization $target_utilization]
  set failed 1
} else {
  puts [format "check_floorplan: utilization %.2f%% (target %.1f%%)" $utilization $target_utilization]
}
if {abs($aspect - $target_aspect) > 0.01} {
  puts [format "check_floorplan: FAIL aspect %.3f, target %.1f" $aspect $target_aspect]
  set failed 1
} else {
  puts [format "check_floorplan: aspect %.3f (target %.1f)" $aspect $target_aspect]
}
puts "check_floorplan: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
