# CLOCK TREE CELLS
# Every cell of the trees is placed by coordinates and drives a net of its
# own, named after it. clock_nodes keeps each trunk node as
# {net inverted x y parent}, and clock_taps each tap as {net x y node}, so
# that a tap knows whether it needs an inverter to give its sinks the
# upright clock, and balancing knows which taps lie below a node.
set clock_nodes {}
set clock_taps {}
set leaf_sizes {clkinv_8 16 clkbuf_8 10}   ;# sinks of one leaf driver, for 150 ps at tt
set fanout 6       ;# inverters driven by one inverter above the leaves
set leaf_fanout {clkinv_8 6 clkbuf_8 10}   ;# leaf drivers below one inverter
set leaf_span 250  ;# half-perimeter of a leaf's sinks, um
set tap_count 8    ;# taps driven by one trunk node, at most

proc clock_master {cell} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$cell" }
  return $master
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "[$inst getName] has no output"
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

# Cell centred on (x, y) um, driven by net input; returns its new output net.
# The net must not share the cell's name: OpenRCX and the SPEF reader then
# mix the two up and leave the net without its wire.
proc clock_cell {name cell x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [clock_master $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_of $inst] connect $net
  [$inst findITerm A] connect $input
  return $net
}

proc move_sink {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc clock_root {name net x y} {
  global clock_nodes
  dict set clock_nodes $name [list $net 0 $x $y ""]
}

proc trunk_node {name parent cell x y} {
  global clock_nodes
  lassign [dict get $clock_nodes $parent] input inverted
  set net [clock_cell $name $cell $x $y $input]
  if {[string match *inv* $cell]} { set inverted [expr {!$inverted}] }
  dict set clock_nodes $name [list $net $inverted $x $y $parent]
}

# Copy of a clock gate with the same enable and test enable, driving a net of
# its own. Its clock pin is joined to the tree later.
proc clone_gate {gate index} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$index"]
  foreach pin {GATE SCE} { [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$index"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  return $clone
}

# Pin centre in um.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest of the given nodes to (x, y), by Manhattan distance.
proc nearest_node {x y names} {
  global clock_nodes
  set best ""
  foreach name $names {
    lassign [dict get $clock_nodes $name] net inverted node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $name] }
  }
  lindex $best 1
}

# Groups of at most size points {x y item} and of nearly equal count, by
# cutting along the wider side in proportion to the groups on each side.
proc split_points {points size {count 0}} {
  if {!$count} { set count [expr {([llength $points] + $size - 1) / $size}] }
  if {$count <= 1} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $first] \
    [split_points [lrange $sorted $cut end] $size [expr {$count - $first}]]
}

proc middle_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
}

# TAPS
# The sinks of a trunk node are cut into leaf groups, each behind a driver at
# its middle. The leaf drivers are grouped again, level by level, until at
# most tap_count are left; these are the node's taps, which the node drives
# itself. Upper levels are clkinv_8. The leaf cell must leave the clock
# upright at the sinks: a clkinv_8 leaf takes 16 sinks, and a clkbuf_8 leaf,
# whose output is weaker, only 10 to stay within 150 ps at tt. Where both
# fit, the shallower tree wins, and the inverter at equal depth.
proc tap_levels {sinks leaf tap_count} {
  global leaf_sizes leaf_fanout fanout
  set level [list [lmap iterm $sinks {list {*}[pin_point $iterm] $iterm}]]
  set size [dict get $leaf_sizes $leaf]
  while {[llength [lindex $level end]] > $tap_count || [llength $level] == 1} {
    set groups [split_points [lindex $level end] $size]
    if {[llength $level] == 1} { set groups [split_wide $groups] }
    lappend level [lmap group $groups {list {*}[middle_of $group] $group}]
    set size [expr {[llength $level] == 2 ? [dict get $leaf_fanout $leaf] : $fanout}]
  }
  return $level
}

# Leaf groups wider than leaf_span um (half-perimeter) are halved until they
# fit, because a leaf's wire sets the clock-pin slew at tt. Clusters of other
# kinds pass a limit of their own.
proc split_wide {groups {limit ""}} {
  global leaf_span
  if {$limit eq ""} { set limit $leaf_span }
  set result {}
  foreach group $groups {
    if {[span $group] > $limit && [llength $group] > 1} {
      set result [concat $result [split_wide [split_points $group 1 2] $limit]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Halving leaves stray groups of a few points. A group of fewer than small
# points joins the group with the nearest middle, as long as the union stays
# within limit um and holds at most size points.
proc merge_small {groups small limit size} {
  set groups [lsort -command {apply {{a b} { expr {[llength $a] - [llength $b]} }}} $groups]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] >= $small} {
      lappend done $group
      continue
    }
    lassign [middle_of $group] x y
    set best ""
    foreach list {groups done} {
      set index 0
      foreach other [set $list] {
        set union [concat $group $other]
        if {[llength $union] <= $size && [span $union] <= $limit} {
          lassign [middle_of $other] other_x other_y
          set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
          if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $list $index] }
        }
        incr index
      }
    }
    if {$best eq ""} {
      lappend done $group
    } else {
      lassign $best distance list index
      lset $list $index [concat [lindex [set $list] $index] $group]
    }
  }
  return $done
}

# Stage delay and output transition at ss of a leaf or tree cell driving
# load pF, from the kit's tables near the loads used here.
proc stage_delay {cell load slew} {
  set lift [expr {0.45 * max(0.0, $slew - 0.05)}]
  if {$cell eq "clkbuf_8"} {
    return [list [expr {0.29 + 1.8 * $load + $lift}] [expr {0.03 + 2.6 * $load}]]
  }
  list [expr {0.10 + 1.15 * $load + $lift}] [expr {0.03 + 1.7 * $load}]
}

proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Latest arrival below a driver at (x, y) of the given level, in ns after
# its input, with placement-time wire of 0.215 fF/um.
proc tree_delay {cell x y members level leaf slew} {
  set inputs {clkinv_8 0.0204 clkbuf_8 0.0039}
  if {$level == 1} {
    set load [expr {0.002 * [llength $members]}]
  } else {
    set child [expr {$level == 2 ? $leaf : "clkinv_8"}]
    set load [expr {[dict get $inputs $child] * [llength $members]}]
  }
  set load [expr {$load + 0.000215 * 1.1 * [span [concat [list [list $x $y]] $members]]}]
  lassign [stage_delay $cell $load $slew] delay out
  set latest 0.0
  if {$level > 1} {
    foreach member $members {
      lassign $member member_x member_y below
      set latest [expr {max($latest, [tree_delay $child $member_x $member_y $below [expr {$level - 1}] $leaf $out])}]
    }
  }
  expr {$delay + $latest}
}

# The node's own stage counts too: its trunk children and the taps load it.
# Of the tap counts and leaf cells that leave the clock upright, the one with
# the earliest latest sink is built, so that a node spread over a wide
# region gets an extra level rather than one slow net.
proc grow_taps {node sinks {tap_count 8}} {
  global clock_nodes clock_taps
  lassign [dict get $clock_nodes $node] input inverted node_x node_y
  set trunk_points {}
  set trunk_load 0.0
  foreach iterm [$input getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend trunk_points [pin_point $iterm]
    set trunk_load [expr {$trunk_load + 0.0204}]
  }
  set best ""
  foreach count [lsort -integer -unique [list $tap_count 6 4 3 2 1]] {
    if {$count > $tap_count} continue
    foreach leaf {clkinv_8 clkbuf_8} {
      set level [tap_levels $sinks $leaf $count]
      set depth [expr {[llength $level] - 1}]
      if {($inverted + $depth - ($leaf eq "clkbuf_8")) % 2} continue
      set taps [lindex $level end]
      set points [concat [list [list $node_x $node_y]] $trunk_points [lmap tap $taps {lrange $tap 0 1}]]
      set load [expr {$trunk_load + 0.000215 * 1.1 * [span $points] +
                      [llength $taps] * ($depth == 1 && $leaf eq "clkbuf_8" ? 0.0039 : 0.0204)}]
      lassign [stage_delay clkinv_8 $load 0.3] delay out
      set latest 0.0
      foreach tap $taps {
        lassign $tap x y members
        set cell [expr {$depth == 1 ? $leaf : "clkinv_8"}]
        set latest [expr {max($latest, [tree_delay $cell $x $y $members $depth $leaf $out])}]
      }
      set arrival [expr {$delay + $latest}]
      if {$best eq "" || $arrival < [lindex $best 0] - 0.01} { set best [list $arrival $depth $leaf $level $count] }
    }
  }
  if {$best eq ""} { error "no leaf cell gives $node's sinks the upright clock" }
  lassign $best arrival depth leaf level count
  puts [format "cts: %s drives %d taps, %d levels, %s leaves, %.2f ns to its latest sink" $node \
    [llength [lindex $level end]] $depth $leaf $arrival]
  set index 1
  foreach tap [lindex $level end] {
    lassign $tap x y members
    set name ${node}_tap_$index
    set net [clock_cell $name [expr {$depth == 1 ? $leaf : "clkinv_8"}] $x $y $input]
    dict set clock_taps $name [list $net $x $y $node]
    grow_level $name $net $members [expr {$depth - 1}] $leaf
    incr index
  }
}

# Drivers of one level below net, and the levels under them.
proc grow_level {name net members depth leaf} {
  if {$depth == 0} {
    foreach member $members { move_sink [lindex $member 2] $net }
    return
  }
  set index 1
  foreach member $members {
    lassign $member x y below
    set child ${name}_$index
    set cell [expr {$depth == 1 ? $leaf : "clkinv_8"}]
    grow_level $child [clock_cell $child $cell $x $y $net] $below [expr {$depth - 1}] $leaf
    incr index
  }
}

# CLOCK TREE WALK
# Sink pins below a net, through buffers, inverters and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set sinks [concat $sinks [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|buf|inv)_} $master]} {
      set sinks [concat $sinks [clock_sinks [[output_of $inst] getNet]]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Earliest and latest late rising arrival of each clock at its registers and
# macros, at ss, and the latest less the arrival at the port. The timer puts
# the port's driving cell on the port's net, so the port's arrival is read at
# the pins that net drives.
proc report_clock_windows {stage} {
  foreach clock {core_clk ctl_clk sym_clk} {
    set arrivals [lsort -real -index 0 [lmap pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      list [get_property $pin arrival_max_rise] [get_full_name $pin]
    }]]
    lassign [lindex $arrivals 0] early
    lassign [lindex $arrivals end] late latest
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set port [tcl::mathfunc::max {*}[lmap iterm [$net getITerms] {
      get_property [get_pins [$iterm getName /]] arrival_max_rise
    }]]
    puts [format "%s: %s latency %.3f to %.3f ns at ss, skew %.3f ns, %.3f ns from the port, latest %s" $stage $clock \
      $early $late [expr {$late - $early}] [expr {$late - $port}] $latest]
  }
}
