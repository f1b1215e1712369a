source flow/setup.tcl
if {[info exists ::env(CTS_REPAIR)]} {
  read_db $::env(OUT_DB).tree
  apply_design_settings
  set ::clock_tree_built 1
  read_flow_constraints $::env(SDC)
  estimate_parasitics -placement

  # The enable and test-enable nets of the cloned gates span all their
  # clusters, so they are buffered before timing repair.
  repair_design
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
# Rows of macros above and below the mid-line, and the gaps between them
# where lines into the channels cross.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set mid_y [expr {($core_bottom + $core_top) / 2.0}]

set macros {}
set north_row {}
set south_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set entry [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $inst]
  lappend macros $entry
  if {[lindex $entry 1] > $mid_y} {
    lappend north_row $entry
  } elseif {[lindex $entry 3] < $mid_y} {
    lappend south_row $entry
  }
}
set north_row [lsort -real -index 0 $north_row]
set south_row [lsort -real -index 0 $south_row]
set north_top [tcl::mathfunc::max {*}[lmap macro $north_row {lindex $macro 3}]]
set south_bottom [tcl::mathfunc::min {*}[lmap macro $south_row {lindex $macro 1}]]

set columns {}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  lappend columns [expr {([lindex $left 2] + [lindex $right 0]) / 2.0}]
}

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

# A point on a macro or within 10 um of it moves to just outside the nearest
# edge, so that a clock cell placed there stays near its spot when legalized.
proc clear_of_macros {x y} {
  global macros
  foreach macro $macros {
    lassign $macro left bottom right top
    set left [expr {$left - 10.0}]
    set bottom [expr {$bottom - 10.0}]
    set right [expr {$right + 10.0}]
    set top [expr {$top + 10.0}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [expr {$x - $left}] [list $left $y] [expr {$right - $x}] [list $right $y] \
      [expr {$y - $bottom}] [list $x $bottom] [expr {$top - $y}] [list $x $top]]
    set best ""
    foreach {distance point} $moves {
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    lassign [lindex $best 1] x y
  }
  list $x $y
}

# LINES
# Corners of a line from a source node to (x, y). A line inside the band runs
# in x first, or in y first where the x leg would cross a macro: a line east
# along the mid-line into HAS, turned above it only at its end, grew from
# 0.45 to 0.70 ns a stage at global route. A line with an end in a channel
# runs along the west edge, past the ends of the macro rows, and along the
# channel. Through a 60 um gap between macros, one such line reached 1.09 ns
# of slew at global route.
proc in_channel {y} {
  global north_top south_bottom
  expr {$y > $north_top || $y < $south_bottom}
}

proc crosses_macro {path} {
  global macros
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set left [expr {min([lindex $from 0], [lindex $to 0])}]
    set right [expr {max([lindex $from 0], [lindex $to 0])}]
    set bottom [expr {min([lindex $from 1], [lindex $to 1])}]
    set top [expr {max([lindex $from 1], [lindex $to 1])}]
    foreach macro $macros {
      lassign $macro macro_left macro_bottom macro_right macro_top
      if {$right > $macro_left && $left < $macro_right && $top > $macro_bottom && $bottom < $macro_top} { return 1 }
    }
  }
  return 0
}

proc line_path {source x y} {
  global clock_nodes core_left
  lassign [lrange [dict get $clock_nodes $source] 2 3] from_x from_y
  if {![in_channel $from_y] && ![in_channel $y]} {
    set path [list [list $from_x $from_y] [list $x $from_y] [list $x $y]]
    if {[crosses_macro $path]} { set path [list [list $from_x $from_y] [list $from_x $y] [list $x $y]] }
    return $path
  }
  set west [expr {$core_left + 15.0}]
  list [list $from_x $from_y] [list $west $from_y] [list $west $y] [list $x $y]
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Point at a distance along a path, moving in x first on each leg.
proc path_point {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x y
    lassign $to to_x to_y
    foreach axis {x y} target [list $to_x $to_y] {
      set gap [expr {abs($target - [set $axis])}]
      if {$distance <= $gap} {
        set $axis [expr {[set $axis] + ($target > [set $axis] ? $distance : -$distance)}]
        return [list $x $y]
      }
      set distance [expr {$distance - $gap}]
      set $axis $target
    }
  }
  return [lindex $path end]
}

# Delay of a line stage of length um with one clkinv_8 load.
proc line_delay {length} {
  lindex [stage_delay clkinv_8 [expr {0.0204 + 0.000215 * $length}] 0.35] 0
}

# Stages and length of a line from source to a region node at (x, y), and
# the estimated arrival at the node's input. A gated region node must come
# out inverted, so its line takes one stage more or one less, whichever is
# earlier, as long as no stage passes 1,200 um. At that length a stage costs
# about 0.54 ns a mm, no more than one of 800 um, where one stage more would
# add about 0.3 ns.
proc line_plan {source x y kind} {
  global clock_nodes sources line_stage
  set length [path_length [line_path $source $x $y]]
  set count [expr {max(1, int(ceil($length / $line_stage)))}]
  set counts [list $count]
  if {$kind eq "gated" && ([lindex [dict get $clock_nodes $source] 1] + $count) % 2} {
    set counts [list [expr {$count + 1}]]
    if {$count > 1 && $length / ($count - 1) <= 1200.0} { lappend counts [expr {$count - 1}] }
  }
  set best ""
  foreach count $counts {
    set arrival [expr {[lindex [dict get $sources $source] 0] + $count * [line_delay [expr {$length / $count}]]}]
    if {$best eq "" || $arrival < [lindex $best 2]} { set best [list $count $length $arrival] }
  }
  return $best
}

# Head beside the source, count - 1 nodes along the path and the region node
# at its end; returns the new nodes in order.
proc grow_line {node source x y count} {
  global clock_nodes
  set path [line_path $source $x $y]
  set length [path_length $path]
  lassign [lrange [dict get $clock_nodes $source] 2 3] from_x from_y
  set heads [llength [lsearch -all -index 4 [dict values $clock_nodes] $source]]
  set parent $source
  set members {}
  for {set index 1} {$index <= $count} {incr index} {
    if {$index == 1} {
      set point [list [expr {$from_x + 4.0}] [expr {$from_y + 5.44 * ($heads % 2 ? -($heads + 1) / 2 : $heads / 2 + 1)}]]
    } else {
      set point [clear_of_macros {*}[path_point $path [expr {$length * ($index - 1) / $count}]]]
    }
    trunk_node ${node}_line_$index $parent clkinv_8 {*}$point
    set parent ${node}_line_$index
    lappend members $parent
  }
  trunk_node $node $parent clkinv_8 $x $y
  lappend members $node
}

# CORE_CLK ROOT
# A clkinv_8 beside the pin takes the port's weak driver and drives the heads
# of four express lines and four fans.
lassign [port_point core_clk] pin_x pin_y
set core_net [[$block findBTerm core_clk] getNet]
clock_root core_clk $core_net $pin_x $pin_y
trunk_node core_clk_root core_clk clkinv_8 [expr {$core_left + 5.0}] $pin_y

# CLOCK GATE CLONES
# The registers of each gate are cut into clusters of at most 64 within
# 400 um, and a copy of the gate with the same enable and test enable sits
# at each cluster's middle. One LDPC gate for 3,808 registers put a 1.2 mm
# feed and three loaded stages behind the gate, 2.9 ns of the 3.9 ns to its
# latest register. The original instance keeps the first cluster. Each gate
# drives one clkinv_8 beside it, and that inverter the leaves.
set gates {}
foreach iterm [$core_net getITerms] {
  if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { lappend gates [$iterm getInst] }
}
set cluster_size 64
set cluster_span 400.0
set clones {}   ;# {gate x y node} of every gate after cloning
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points [lmap sink [clock_sinks $gated_net] {list {*}[pin_point $sink] $sink}]
  set clusters [merge_small [split_wide [split_points $points $cluster_size] $cluster_span] 16 $cluster_span \
    $cluster_size]
  set index 0
  foreach cluster $clusters {
    set cell [expr {$index ? [clone_gate $gate $index] : $gate}]
    set net [[$cell findITerm GCLK] getNet]
    foreach point $cluster {
      if {[[lindex $point 2] getNet] ne $net} { move_sink [lindex $point 2] $net }
    }
    lassign [middle_of $cluster] x y
    set master [$cell getMaster]
    $cell setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    set name "core_clk_gate_[string map {/ _} [$net getName]]"
    dict set clock_nodes ${name}_gate [list $net 0 $x $y ""]
    trunk_node $name ${name}_gate clkinv_8 $x [expr {$y - 5.44}]
    grow_taps $name [lmap point $cluster {lindex $point 2}] $tap_count
    lappend clones [list $cell $x $y $name]
    incr index
  }
  puts [format "cts: gate %s cut into %d clusters" [$gate getName] [llength $clusters]]
}

# REGIONS
# Clones are grouped into regions of at most nine within 600 um, whose node
# drives feeders of at most three clones. The other sinks are grouped by row:
# band sinks into regions of at most 480 within 800 um, which a node reaches
# through eight taps of six leaves, and the macro pins in each channel by the
# gap column nearest them. Regions of 650 to 800 band sinks in the north-east
# came to 3.65 to 3.7 ns in the table model.
set regions {}   ;# {node x y kind members}
set points [lmap clone $clones {list [lindex $clone 1] [lindex $clone 2] $clone}]
foreach group [merge_small [split_wide [split_points $points 9] 600.0] 4 600.0 9] {
  lassign [middle_of $group] x y
  lappend regions [list core_clk_region_[expr {[llength $regions] + 1}] $x $y gated $group]
}
set rows {band {} top {} bottom {}}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match core_clk_* [$inst getName]] ||
      [regexp {__s?dlclkp_} [[$inst getMaster] getName]]} continue
  dict lappend rows [sink_row $iterm] [list {*}[pin_point $iterm] $iterm]
}
set groups [merge_small [split_wide [split_points [dict get $rows band] 480] 800.0] 120 800.0 480]
foreach row {top bottom} {
  set by_column {}
  foreach point [dict get $rows $row] {
    set distances [lmap x $columns {expr {abs($x - [lindex $point 0])}}]
    dict lappend by_column [lsearch $distances [tcl::mathfunc::min {*}$distances]] $point
  }
  set groups [concat $groups [dict values $by_column]]
}
foreach group $groups {
  lassign [clear_of_macros {*}[middle_of $group]] x y
  lappend regions [list core_clk_region_[expr {[llength $regions] + 1}] $x $y plain $group]
}

# EXPRESS LINES
# Every region node is fed by a line of its own: a head beside its source,
# then a clkinv_8 every 800 um at most, one load a wire. Each line starts at
# the source that gives its region the earliest clock by the table model,
# counting 1.6 ns below a gated region node, 1.3 ns below an ungated one of
# more than 100 sinks and 0.8 ns below a smaller one. Of the regions left,
# the one that would still be latest is laid out next. The four first take
# express lines from the root, which take no branches. The root also drives
# four fans beside it, of six heads each, and every other line starts beside
# a fan or beside a node of a branch line, two lines a node at most. With
# fewer heads near the root, the lines laid out last chained off far branch
# nodes and reached their regions at 2.4 to 2.8 ns. Three fans of eight heads
# took 0.38 ns a fan and put the latest register 0.05 ns later.
set line_stage 800.0
set sources [dict create core_clk_root [list 0.6 0 4]]   ;# node {arrival branches limit}
foreach index {1 2 3 4} {
  trunk_node core_clk_fan_$index core_clk_root clkinv_8 [expr {$core_left + 9.0}] [expr {$pin_y + 5.44 * ($index - 2)}]
}
set remaining $regions
set index 0
while {[llength $remaining]} {
  if {$index == 4} {
    dict unset sources core_clk_root
    foreach fan {core_clk_fan_1 core_clk_fan_2 core_clk_fan_3 core_clk_fan_4} { dict set sources $fan [list 0.85 0 6] }
  }
  set pick ""
  set position 0
  foreach region $remaining {
    lassign $region node x y kind members
    set below [expr {$kind eq "gated" ? 1.6 : ([llength $members] > 100 ? 1.3 : 0.8)}]
    set best ""
    dict for {source state} $sources {
      lassign $state arrival branches limit
      if {$branches >= $limit} continue
      set plan [line_plan $source $x $y $kind]
      if {$best eq "" || [lindex $plan 2] < [lindex $best 3]} { set best [list $source {*}$plan] }
    }
    if {$best eq ""} { error "no source left for $node" }
    set latest [expr {[lindex $best 3] + $below}]
    if {$pick eq "" || $latest > [lindex $pick 0]} { set pick [list $latest $position $best] }
    incr position
  }
  lassign $pick latest position best
  lassign [lindex $remaining $position] node x y kind members
  set remaining [lreplace $remaining $position $position]
  lassign $best source count length arrival
  dict set sources $source [lreplace [dict get $sources $source] 1 1 [expr {[lindex [dict get $sources $source] 1] + 1}]]
  set line [grow_line $node $source $x $y $count]
  if {$index >= 4} {
    set step [line_delay [expr {$length / $count}]]
    set at [lindex [dict get $sources $source] 0]
    foreach member [lrange $line 0 end-1] {
      set at [expr {$at + $step}]
      dict set sources $member [list $at 0 2]
    }
  }
  puts [format "cts: %s (%s, %d members) from %s, %d stages of %.0f um, %.2f ns at its input" $node $kind \
    [llength $members] $source $count [expr {$length / $count}] $arrival]
  incr index
}

# REGION TREES
# A gated region node drives feeders of at most three clones within 300 um.
# Its line leaves its output inverted, so the feeders give the clones the
# upright clock. Other region nodes grow taps as the trunk nodes did.
foreach region $regions {
  lassign $region node x y kind members
  if {$kind ne "gated"} {
    grow_taps $node [lmap point $members {lindex $point 2}] $tap_count
    continue
  }
  set index 0
  foreach group [merge_small [split_wide [split_points $members 3] 300.0] 2 300.0 3] {
    set feeder ${node}_feed_[incr index]
    trunk_node $feeder $node clkinv_8 {*}[middle_of $group]
    lassign [dict get $clock_nodes $feeder] net inverted
    if {$inverted} { error "$feeder would give its clones the inverted clock" }
    foreach point $group {
      lassign [lindex $point 2] cell gate_x gate_y gate_node
      move_sink [$cell findITerm CLK] $net
      dict set clock_nodes ${gate_node}_gate [lreplace [dict get $clock_nodes ${gate_node}_gate] 4 4 $feeder]
    }
  }
}
set core_taps [dict keys $clock_taps]
puts "cts: core_clk sinks on [llength $core_taps] taps, [llength $clones] clock gates, [llength $regions] regions"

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
