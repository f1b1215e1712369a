# CLOCK TREE CELLS
# Every cell of the trees is placed by coordinates and drives a net of its
# own, named after it. clock_nodes keeps each trunk node as
# {net inverted x y parent}, and clock_taps each tap as {net x y node}, so
# that a tap knows whether it needs an inverter to give its sinks the
# upright clock, and balancing knows which taps lie below a node.
set clock_nodes {}
set clock_taps {}
set leaf_size 20   ;# sinks of one leaf inverter
set fanout 6       ;# inverters driven by one inverter above the leaves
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

# A clock gate becomes a trunk node at (x, y). Its latch needs the upright
# clock, so an inverted parent gets an inverter in front of the gate first.
# The gate's output is weak, so it drives only a clkinv_8 beside it.
proc gate_node {name gate parent x y} {
  global clock_nodes
  if {[lindex [dict get $clock_nodes $parent] 1]} {
    trunk_node ${name}_driver $parent clkinv_8 $x [expr {$y + 5.44}]
    set parent ${name}_driver
  }
  set master [$gate getMaster]
  $gate setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  move_sink [$gate findITerm CLK] [lindex [dict get $clock_nodes $parent] 0]
  dict set clock_nodes ${name}_gate [list [[$gate findITerm GCLK] getNet] 0 $x $y $parent]
  trunk_node $name ${name}_gate clkinv_8 $x [expr {$y - 5.44}]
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
# The sinks of a trunk node are cut into leaf groups of at most leaf_size,
# each behind a driver at its middle. The leaf drivers are grouped again by
# at most fanout, level by level, until at most tap_count are left; these are
# the node's taps, which the node drives itself. Upper levels are clkinv_8.
# Where the count of inverting levels would leave the clock inverted at the
# sinks, the leaves are clkbuf_8 instead: it costs about 0.15 ns more than an
# inverter at ss, where one more level would cost 0.35 to 0.45 ns.
proc grow_taps {node sinks {tap_count 8}} {
  global clock_nodes clock_taps leaf_size fanout
  lassign [dict get $clock_nodes $node] input inverted
  set level [list [lmap iterm $sinks {list {*}[pin_point $iterm] $iterm}]]
  set size $leaf_size
  while {[llength [lindex $level end]] > $tap_count || [llength $level] == 1} {
    set groups [split_points [lindex $level end] $size]
    lappend level [lmap group $groups {list {*}[middle_of $group] $group}]
    set size $fanout
  }
  set depth [expr {[llength $level] - 1}]
  set leaf [expr {($inverted + $depth) % 2 ? "clkbuf_8" : "clkinv_8"}]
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
# macros, at ss.
proc report_clock_windows {stage} {
  foreach clock {core_clk ctl_clk sym_clk} {
    set arrivals [lmap pin [all_registers -edge_triggered -clock_pins -clock $clock] {get_property $pin arrival_max_rise}]
    set early [tcl::mathfunc::min {*}$arrivals]
    set late [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s: %s latency %.3f to %.3f ns at ss, skew %.3f ns" $stage $clock $early $late [expr {$late - $early}]]
  }
}
