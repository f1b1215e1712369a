source flow/setup.tcl
set eco $::env(ECO_DIR)

# PARASITICS OF ONE CORNER
# The script runs itself once for each extraction corner, because OpenRCX
# takes one rules file a session.
if {[info exists ::env(EXTRACT_CORNER)]} {
  read_db $::env(IN_DB)
  lassign $::env(EXTRACT_CORNER) corner rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $eco/routed_$corner.spef
  exit
}

foreach {corner rules} {ss max ff min} {
  set ::env(EXTRACT_CORNER) [list $corner $rules]
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
}
unset ::env(EXTRACT_CORNER)

read_db $::env(IN_DB)
apply_design_settings
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
read_spef -corner ss $eco/routed_ss.spef
read_spef -corner ff $eco/routed_ff.spef
set block [ord::get_db_block]

proc slack_line {stage} {
  format "eco: %s, setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]
}
puts [slack_line "extracted before repair"]

# REPAIR
# Cells that stay keep their place: they are locked around legalisation, so
# only new and resized cells move.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName /}]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
# The routing stage's guides miss the pins of the antenna diodes added after
# its global route, and the resizer refuses to rebuild such a net from them
# (RSZ-0074), in repair_timing and repair_design alike; without a global
# route it crashes. Each repair is therefore tried on its own, and a refusal
# is reported and leaves the database as that repair left it, so that the
# sign-off reports what is still open. The diodes also load their nets after
# the routing stage's last electrical repair, so slew and capacitance are
# repaired too, on placement estimates with margins that cover the extracted
# wire, about 1.25 times the estimate on the first routed layout.
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 75} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 -max_utilization 75} message]} {
  puts "eco: hold repair stopped: $message"
}
estimate_parasitics -placement
if {[catch {repair_design -slew_margin 25 -cap_margin 20} message]} {
  puts "eco: electrical repair stopped: $message"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![$inst isFixed] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}

# WIRES OF CHANGED NETS
# Every net whose pins changed, or that is on a new, moved or resized cell,
# loses its wire, so that the router connects it afresh. Comparing pins also
# catches a net that kept its cells but lost a removed buffer.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
puts "eco: [dict size $changed] nets rerouted"

# ROUTE
if {[dict size $changed]} {
  detailed_route -output_drc $::env(REPORTS)/drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS)/antennas.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -droute_end_iter 64 -verbose 1
  }
}
global_connect
write_db $::env(OUT_DB)
