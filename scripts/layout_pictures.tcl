read_db $::env(DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set out [open $::env(DATA) w]

proc microns {value} {
  return [format %.2f [expr {$value / $::micron}]]
}

proc centre {box} {
  return "[microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]"
}

# OUTLINE AND MACROS
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  }
}

# STANDARD CELL AREA PER BIN
# Fill, decap, tap and antenna diode cells are left out, because the filled
# database would otherwise show an even density everywhere.
set bin 25.0
array set area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {__(fill|decap|tapvpwrvgnd|diode)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $micron / $bin)}]
  set y [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $micron / $bin)}]
  set cell_area [expr {double([$box getDX]) * [$box getDY] / $micron / $micron}]
  if {[info exists area($x,$y)]} {
    set area($x,$y) [expr {$area($x,$y) + $cell_area}]
  } else {
    set area($x,$y) $cell_area
  }
}
puts $out "bin $bin"
foreach key [array names area] {
  lassign [split $key ,] x y
  puts $out "density $x $y [format %.3f [expr {$area($key) / $bin / $bin}]]"
}

# CLOCK TREE
# The tree is walked from the clock port through buffers, inverters and
# clock gates, and every other load is a sink. A clock gate passes the clock
# from its CLK pin only.
set clock_port [$block findBTerm $::env(CLOCK)]
puts $out "port $::env(CLOCK) [centre [$clock_port getBBox]]"
set queue [list [list port:$::env(CLOCK) [$clock_port getNet]]]
set sinks 0
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] driver net
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set passes [regexp {__(clk)?(buf|inv|dlybuf)} [$master getName]]
    if {[regexp {__s?dlclkp} [$master getName]]} {
      set passes [expr {$pin eq "CLK"}]
    }
    if {!$passes} {
      puts $out "sink $driver $name [centre [$iterm getBBox]] [$master getName]"
      incr sinks
      continue
    }
    puts $out "cell $driver $name [centre [$inst getBBox]] [$master getName]"
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list $name [$output getNet]]
      }
    }
  }
}
puts "pictures: $sinks clock sinks on $::env(CLOCK)"

# GLOBAL ROUTING USAGE
# The global router keeps its capacity and usage per layer and gcell in the
# database. A gcell is shown by its usage summed over the routing layers,
# and it is flagged when any one layer is over its capacity.
if {$::env(ROUTING)} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "pictures: $::env(DB) holds no global routing grid"
  }
  set layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend layers $layer
    }
  }
  set columns [concat [$grid getGridX] [$die xMax]]
  set rows [concat [$grid getGridY] [$die yMax]]
  set total_capacity 0
  for {set x 0} {$x < [llength $columns] - 1} {incr x} {
    for {set y 0} {$y < [llength $rows] - 1} {incr y} {
      set capacity 0
      set usage 0
      set overflow 0
      foreach layer $layers {
        set layer_capacity [$grid getCapacity $layer $x $y]
        set layer_usage [$grid getUsage $layer $x $y]
        set capacity [expr {$capacity + $layer_capacity}]
        set usage [expr {$usage + $layer_usage}]
        if {$layer_usage > $layer_capacity} {
          set overflow 1
        }
      }
      if {$capacity > 0} {
        puts $out "gcell [microns [lindex $columns $x]] [microns [lindex $rows $y]]\
          [microns [lindex $columns $x+1]] [microns [lindex $rows $y+1]]\
          [format %.1f [expr {100.0 * $usage / $capacity}]] $overflow"
      }
      set total_capacity [expr {$total_capacity + $capacity}]
    }
  }
  if {$total_capacity == 0} {
    error "pictures: $::env(DB) holds no global routing usage"
  }
}
close $out
