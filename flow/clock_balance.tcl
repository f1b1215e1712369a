# TAP BALANCE
# The trunk reaches the taps at different times. A tap whose sinks see the
# clock early gets delay cells in front of it until the middle of its sink
# window lines up with the target, or its latest sink where the caller asks. Delay that every tap below a trunk node
# needs goes in front of that node instead, once. Figures are the late
# rising arrivals at ss with placement parasitics.

# Delay of each pad cell at ss when it drives a clkinv_8, in ns, longest
# first. A pad that drives another pad is faster, so these are upper figures.
set pad_cells {clkdlybuf4s50_1 0.95 clkdlybuf4s25_1 0.65 clkdlybuf4s15_1 0.55 clkbuf_2 0.3}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "[$net getName] has no driver"
}

# Earliest and latest arrival below a net, in ns.
proc net_window {net} {
  set early ""
  set late ""
  foreach iterm [clock_sinks $net] {
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    if {$early eq "" || $arrival < $early} { set early $arrival }
    if {$late eq "" || $arrival > $late} { set late $arrival }
  }
  list $early $late
}

proc tap_middle {tap} {
  global clock_taps
  lassign [net_window [lindex [dict get $clock_taps $tap] 0]] early late
  expr {($early + $late) / 2}
}

proc tap_late {tap} {
  global clock_taps
  lindex [net_window [lindex [dict get $clock_taps $tap] 0]] 1
}

# Delay cells in front of the cell that drives net, about delay ns in all,
# the last passing it by at most 0.3 of a step, so that a tap lands within
# 0.1 ns after its target or 0.2 ns before it; returns the delay they were
# counted for.
proc pad_net {name net delay} {
  global pad_cells
  set inst [net_driver $net]
  set input [input_of $inst]
  lassign [$inst getLocation] x y
  set count 1
  set block [ord::get_db_block]
  set added 0.0
  foreach {cell cell_delay} $pad_cells {
    set last [expr {$cell eq [lindex $pad_cells end-1]}]
    while {$delay - $added > ($last ? 0.7 : 1.0) * $cell_delay} {
      while {[$block findInst ${name}_pad_$count] ne "NULL"} { incr count }
      set pad [clock_cell ${name}_pad_$count $cell [microns $x] [microns $y] [$input getNet]]
      move_sink $input $pad
      set added [expr {$added + $cell_delay}]
    }
  }
  return $added
}

proc node_depth {node} {
  global clock_nodes
  set depth 0
  while {[set node [lindex [dict get $clock_nodes $node] 4]] ne ""} { incr depth }
  return $depth
}

# Pads taps towards target. A node below the port is padded when every tap
# below it misses more than hoist ns. A pad's delay depends on what it drives,
# so each round adds only a share of what is missing and the next round
# measures again.
proc balance_taps {taps target {hoist 0.3} {share 0.8} {measure tap_middle}} {
  global clock_nodes clock_taps
  set below {}
  foreach tap $taps {
    set node [lindex [dict get $clock_taps $tap] 3]
    while {[set parent [lindex [dict get $clock_nodes $node] 4]] ne ""} {
      dict lappend below $node $tap
      set node $parent
    }
  }
  set nodes [lsort -command {apply {{a b} { expr {[node_depth $a] - [node_depth $b]} }}} [dict keys $below]]
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set missing {}
    foreach tap $taps { dict set missing $tap [expr {$target - [$measure $tap]}] }
    set padded 0
    foreach node $nodes {
      set least [tcl::mathfunc::min {*}[lmap tap [dict get $below $node] {dict get $missing $tap}]]
      if {$least < $hoist} continue
      set added [pad_net $node [lindex [dict get $clock_nodes $node] 0] [expr {$share * $least}]]
      foreach tap [dict get $below $node] { dict set missing $tap [expr {[dict get $missing $tap] - $added}] }
      if {$added > 0} { incr padded }
    }
    foreach tap $taps {
      if {[pad_net $tap [lindex [dict get $clock_taps $tap] 0] [expr {$share * [dict get $missing $tap]}]] > 0} {
        incr padded
      }
    }
    if {!$padded} break
  }
  estimate_parasitics -placement
}

proc report_taps {taps} {
  global clock_taps
  foreach tap $taps {
    set net [lindex [dict get $clock_taps $tap] 0]
    lassign [net_window $net] early late
    puts [format "cts: %-40s %5d sinks %6.3f to %6.3f ns" $tap [llength [clock_sinks $net]] $early $late]
  }
}
