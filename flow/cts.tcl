source flow/setup.tcl
if {[info exists ::env(CTS_REPAIR)]} {
  read_db $::env(OUT_DB).tree
  apply_design_settings
  set ::clock_tree_built 1
  read_flow_constraints $::env(SDC)
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 70
  repair_timing -hold -hold_margin 0.02 -max_buffer_percent 10 -max_utilization 70
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  # REPORTS
  estimate_parasitics -placement
  set reports $::env(REPORTS)
  source flow/timing_report.tcl
  source flow/clock_trunk.tcl
  report_clock_windows cts
  report_checks -path_delay min -group_path_count 5 -corner ss -digits 3 > $reports/hold_paths_ss.txt
  puts [format "cts: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" [expr {1e9 * [sta::worst_slack_cmd max]}] \
    [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}] \
    [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  write_db $::env(OUT_DB)
  exit
}

read_db $::env(IN_DB)
apply_design_settings
read_flow_constraints $::env(SDC)
source flow/clock_trunk.tcl
source flow/clock_balance.tcl
set block [ord::get_db_block]

# FLOORPLAN FIGURES
# Rows of macros above and below the mid-line, the gaps between them where
# the ribs cross, and the channels outside the rows.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set mid_y [expr {($core_bottom + $core_top) / 2.0}]

set top_nodes {}
set bottom_nodes {}
set north_row {}
set south_row {}
set middle {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $inst]
  if {[lindex $entry 1] > $mid_y} {
    lappend north_row $entry
  } elseif {[lindex $entry 3] < $mid_y} {
    lappend south_row $entry
  } else {
    lappend middle $entry
  }
}
set north_row [lsort -real -index 0 $north_row]
set south_row [lsort -real -index 0 $south_row]

set north_bottom [tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 1}]]
set north_top [tcl::mathfunc::max {*}[lmap macro $north_row {lindex $macro 3}]]
set south_bottom [tcl::mathfunc::min {*}[lmap macro $south_row {lindex $macro 1}]]
set north_band [expr {$north_bottom - 20.0}]
set north_channel [expr {($north_top + $core_top) / 2.0}]
set south_channel [expr {($core_bottom + $south_bottom) / 2.0}]

set columns {}
set south_band {}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  lappend columns [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
  lappend south_band [expr {max([lindex $left 3], [lindex $right 3]) + 20.0}]
}
set east_x [expr {([lindex $middle 0 0] + [lindex $middle 0 2]) / 2.0}]

# Row of a sink: top or bottom for the channel outside a macro row, else band.
# A macro pin is in the channel when it is nearer the row's outer edge.
proc sink_row {iterm} {
  global north_top south_bottom mid_y
  lassign [pin_point $iterm] x y
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set bottom [microns [$box yMin]]
    set top [microns [$box yMax]]
    if {$bottom > $mid_y && $top - $y < $y - $bottom} { return top }
    if {$top < $mid_y && $y - $bottom < $top - $y} { return bottom }
    return band
  }
  if {$y > $north_top} { return top }
  if {$y < $south_bottom} { return bottom }
  return band
}

proc port_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [microns [$box xMin]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CORE_CLK TRUNK
# A clkinv_8 beside the pin takes the port's weak driver. The spine runs
# along the mid-line with one clkinv_8 at each gap column, about 540 um
# apart. Each spine node drives the next one and two clkinv_8 beside it,
# one for the rib north and one for the rib south and the sinks around the
# spine. A rib has a node in the band in front of its macro row and one in
# the outer channel beyond the gap. The band ends east of the last column,
# above and below HAS, hang on the last ribs.
lassign [port_point core_clk] pin_x pin_y
set core_net [[$block findBTerm core_clk] getNet]
clock_root core_clk $core_net $pin_x $pin_y
trunk_node core_clk_root core_clk clkinv_8 [expr {$core_left + 5.0}] $pin_y
trunk_node core_clk_west core_clk_root clkinv_8 [expr {($core_left + [lindex $columns 0]) / 2.0}] $mid_y
trunk_node core_clk_west_local core_clk_west clkinv_8 [expr {($core_left + [lindex $columns 0]) / 2.0}] \
  [expr {$mid_y - 10.88}]
set tapped {core_clk_west_local}

set parent core_clk_root
set index 1
foreach x $columns south_y $south_band {
  trunk_node core_clk_spine_$index $parent clkinv_8 $x $mid_y
  trunk_node core_clk_up_$index core_clk_spine_$index clkinv_8 $x [expr {$mid_y + 10.88}]
  trunk_node core_clk_down_$index core_clk_spine_$index clkinv_8 $x [expr {$mid_y - 10.88}]
  trunk_node core_clk_mid_$index core_clk_down_$index clkinv_8 $x [expr {$mid_y - 21.76}]
  trunk_node core_clk_north_$index core_clk_up_$index clkinv_8 $x $north_band
  trunk_node core_clk_south_$index core_clk_down_$index clkinv_8 $x $south_y
  trunk_node core_clk_top_$index core_clk_north_$index clkinv_8 $x $north_channel
  trunk_node core_clk_bottom_$index core_clk_south_$index clkinv_8 $x $south_channel
  lappend tapped core_clk_mid_$index core_clk_north_$index core_clk_south_$index
  lappend top_nodes core_clk_top_$index
  lappend bottom_nodes core_clk_bottom_$index
  set parent core_clk_spine_$index
  incr index
}
set last [llength $columns]
trunk_node core_clk_east_north core_clk_up_$last clkinv_8 $east_x $north_band
trunk_node core_clk_east_south core_clk_south_$last clkinv_8 $east_x [lindex $south_band end]
lappend tapped core_clk_east_north core_clk_east_south

# CLOCK GATES
# A gate sits at the first gap column at or east of its registers' west
# end, in the band row nearest their middle, and takes its clock from the
# spine node one column west, so that it covers a span of the die as a spine
# node would. Gates at the first column take it from the west node. A gated
# spine of clkinv_8 continues east from each gate along its row to the
# registers' east end. A gate placed nearer its registers' middle sends the
# western registers on a round trip and loads the spine node that feeds it
# with a long wire: that trial put the Viterbi page buffer 0.7 ns later.
set gates {}
foreach iterm [$core_net getITerms] {
  if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}
set gated {}
foreach gate $gates {
  set points [lmap sink [clock_sinks [[$gate findITerm GCLK] getNet]] {pin_point $sink}]
  lassign [middle_of $points] middle_x middle_y
  set west [tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]]
  set east [tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]]
  set row [expr {min(max($middle_y, [lindex $south_band 1]), $north_band)}]
  set column [llength [lmap x $columns {expr {$x < $west ? $x : [continue]}}]]
  set column [expr {min($column, $last - 1)}]
  set name "core_clk_gate_[string map {/ _} [[[$gate findITerm GCLK] getNet] getName]]"
  set parent [expr {$column ? "core_clk_spine_$column" : "core_clk_west"}]
  gate_node $name $gate $parent [lindex $columns $column] $row
  set nodes [list $name]
  set previous $name
  foreach x [lrange $columns [expr {$column + 1}] end] {
    if {$x > $east + 200.0} break
    trunk_node ${name}_[llength $nodes] $previous clkinv_8 $x $row
    lappend nodes ${name}_[llength $nodes]
    set previous [lindex $nodes end]
  }
  dict set gated $gate $nodes
  puts [format "cts: gate %s at (%.0f, %.0f) from %s, %d nodes" [$gate getName] [lindex $columns $column] $row \
    $parent [llength $nodes]]
}

# CORE_CLK SINKS
# Each sink goes to the nearest tapped node of its row, and each gated
# register to the nearest node of its gate.
set groups {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal] || [string match core_clk_* [[$iterm getInst] getName]]} continue
  lassign [pin_point $iterm] x y
  set nodes [dict get [dict create top $top_nodes bottom $bottom_nodes band $tapped] [sink_row $iterm]]
  dict lappend groups [nearest_node $x $y $nodes] $iterm
}
dict for {gate nodes} $gated {
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    lassign [pin_point $iterm] x y
    dict lappend groups [nearest_node $x $y $nodes] $iterm
  }
}
# The west node feeds the first gates, and a local node beside it takes the
# sinks around it, so that each of its taps is balanced on its own: under
# the west node itself they formed one tap 0.31 ns wide.
dict for {node sinks} $groups { grow_taps $node $sinks $tap_count }
set core_taps [dict keys $clock_taps]
puts "cts: core_clk sinks on [llength $core_taps] taps"

# CTL_CLK AND SYM_CLK
# Each has a clkinv_8 beside its pin and a node in the middle of its
# registers. ctl_clk is padded to core_clk's mean latency.
foreach clock {ctl_clk sym_clk} {
  lassign [port_point $clock] pin_x pin_y
  set net [[$block findBTerm $clock] getNet]
  clock_root $clock $net $pin_x $pin_y
  trunk_node ${clock}_root $clock clkinv_8 [expr {$core_left + 5.0}] $pin_y
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sinks [lmap iterm $sinks {expr {[string match ${clock}_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  lassign [middle_of [lmap iterm $sinks {pin_point $iterm}]] x y
  trunk_node ${clock}_middle ${clock}_root clkinv_8 $x $y
  grow_taps ${clock}_middle $sinks
}
set ctl_taps [lsearch -all -inline [dict keys $clock_taps] ctl_clk_*]
set sym_taps [lsearch -all -inline [dict keys $clock_taps] sym_clk_*]

# TRUNK WIRES
# The trunk routes on met3 and met4 like the other clock nets, without a
# non-default rule: with double spacing, the routing stage's incremental
# global route stopped on a gated-spine net with GRT-0183 (heap underflow).

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# The latest sink of each core_clk tap is lined up with a target 0.3 ns before
# the latest sink of all, ctl_clk with core_clk's mean latency and sym_clk
# with its own latest tap. Pads in front of early taps lighten the nodes
# above them, so the unpadded late taps come in earlier and the target
# becomes the latency: lined up with the latest sink, the tree built at 4.08
# to 4.47 ns with placement parasitics, and 0.3 ns earlier at 3.77 to
# 4.20 ns. Once extracted, pads keep their delay while the long trunk paths
# lose about a tenth of theirs, so on route-1 every sink later than 3.5 ns sat
# behind a pad.
puts "cts: windows before balancing"
report_taps [dict keys $clock_taps]
set target [expr {[tcl::mathfunc::max {*}[lmap tap $core_taps {tap_late $tap}]] - 0.3}]
balance_taps $core_taps $target 0.3 0.8 tap_late

set sinks {}
foreach tap $core_taps { set sinks [concat $sinks [clock_sinks [lindex [dict get $clock_taps $tap] 0]]] }
set core_mean [expr {[tcl::mathop::+ {*}[lmap iterm $sinks {
  get_property [get_pins [$iterm getName /]] arrival_max_rise
}]] / [llength $sinks]}]
balance_taps $ctl_taps $core_mean
set sym_target [tcl::mathfunc::max {*}[lmap tap $sym_taps {tap_middle $tap}]]
balance_taps $sym_taps $sym_target

detailed_placement
estimate_parasitics -placement
puts [format "cts: core_clk mean latency %.3f ns at ss" $core_mean]
puts "cts: windows after balancing"
report_taps [dict keys $clock_taps]
report_clock_windows cts

write_db $::env(OUT_DB).tree

# TIMING REPAIR
# Port budgets follow the tree, so the SDC is read again with the tree built.
# That happens in a new session on the tree's database: reading the SDC again
# in the session that built the tree crashed OpenSTA (delaysInvalidFromFanin).
set ::env(CTS_REPAIR) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
