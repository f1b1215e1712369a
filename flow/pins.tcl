# IO PINS
# Clock, reset, symbol, control and test pins are on the west edge, the
# message output on the east. core_clk is at the core's mid-line, where the
# clock spine starts. Pins sit on met3 tracks.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set layer $::env(PIN_LAYER)
set track_pitch 0.68
set track_offset 0.34
set mid_line [expr {([microns [$core yMin]] + [microns [$core yMax]]) / 2.0}]

# Ports whose names match, buses in bit order.
proc ports_matching {args} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $args {
      if {[string match $pattern $name]} { lappend found $name; break }
    }
  }
  lsort -dictionary $found
}

proc on_track {y} {
  global track_pitch track_offset
  expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}
}

proc place_edge_pin {name side y} {
  global die layer
  set x [expr {$side eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]
  place_pin -pin_name $name -layer $layer -location [list $x [on_track $y]] -pin_size {1.0 0.3} \
    -force_to_die_boundary -placed_status
}

# Spread a group downwards from y, pitch um apart; returns the next free y.
proc place_pin_group {names side y pitch} {
  foreach name $names {
    place_edge_pin $name $side $y
    set y [expr {$y - $pitch}]
  }
  return $y
}

# WEST EDGE
# The input FIFO and the register file sit in the north-west corner beside
# their pins. The test pins are below the mid-line.
set y [expr {[microns [$core yMax]] - 20.0}]
set y [place_pin_group [ports_matching sym_clk sym_rst_n sym_t*] west $y 4.0]
set y [place_pin_group [ports_matching ctl_rst_n ctl_a* ctl_w* ctl_b* ctl_r* ctl_irq] west [expr {$y - 20.0}] 4.0]

place_edge_pin ctl_clk west [expr {$mid_line + 10.0}]
place_edge_pin core_clk west $mid_line
place_edge_pin core_rst_n west [expr {$mid_line - 10.0}]

place_pin_group [ports_matching scan_en scan_mode scan_in* scan_out*] west [expr {$mid_line - 40.0}] 4.0

# EAST EDGE
set messages [ports_matching msg_t*]
place_pin_group $messages east [expr {$mid_line + 6.0 * [llength $messages] / 2.0}] 6.0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }
