# SRAM PIN DRIVERS
# Each addr0, addr1 and wmask0 pin has a 0.04 ns slew limit, measured 10-90%
# in the macros' Liberty. The timer scales a 20-80% cell slew by 4/3 at the
# pin, so the clkinv_8 (u_last) must switch in 0.030 ns of its own measure.
# The tables at ss allow that only with under about 8 fF on its output and a
# sharp input, so every u_last is placed against its pin before any other
# driver cell, and the first inverter (u_first) is upsized to a clkinv_8: a
# clkinv_4 passes 0.08 ns into the 20 fF of u_last's input. A buffer ahead of
# u_first hides the slew of the long net from the source register. Only the
# two inverters and the nets behind the buffer are dont_touch: the resizer
# stops with an error on a net whose loads it may not buffer.
set block [ord::get_db_block]
set first_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]

# Row segments by their bottom edge.
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set site [lindex [lindex [dict get $segments [lindex [dict keys $segments] 0]] 0] 3]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]

# Placed cells near the macros, which the drivers must not overlap.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - [dbu 60] && [$box xMin] < [$macro xMax] + [dbu 60] &&
        [$box yMax] > [$macro yMin] - [dbu 60] && [$box yMin] < [$macro yMax] + [dbu 60]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}

# Orientation of a free spot for a cell at (x, y), or "" if none. The rows
# are already cut to the halos and their notches.
proc free_spot {x y width height} {
  global segments taken
  if {![dict exists $segments $y]} { return "" }
  foreach rect $taken {
    lassign $rect a1 b1 a2 b2
    if {$x < $a2 && $x + $width > $a1 && $y < $b2 && $y + $height > $b1} { return "" }
  }
  foreach segment [dict get $segments $y] {
    lassign $segment x1 x2 orient
    if {$x >= $x1 && $x + $width <= $x2 && ($x - $x1) % [lindex $segment 3] == 0} { return $orient }
  }
  return ""
}

# Place inst FIRM in the free spot whose centre is nearest to (px, py). With
# cover set, the spot whose outline comes nearest to the point wins instead,
# and of equal spots the leftmost, so that the drivers of a tight pin field
# taken from the left pack into as few rows as the field needs.
proc place_near {inst px py {cover 0}} {
  global segments taken site row_height
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set candidates {}
  set first_row [expr {[lindex [lsort -integer [dict keys $segments]] 0]}]
  set row_index [expr {int(floor(double($py - $first_row) / $row_height))}]
  for {set row [expr {$row_index - 8}]} {$row <= $row_index + 8} {incr row} {
    set y [expr {$first_row + $row * $row_height}]
    set column [expr {int(round(double($px - $width / 2) / $site))}]
    for {set step -30} {$step <= 30} {incr step} {
      set x [expr {($column + $step) * $site}]
      if {$cover} {
        set distance [expr {max(0, $x - $px, $px - $x - $width) + max(0, $y - $py, $py - $y - $height)}]
      } else {
        set distance [expr {abs($x + $width / 2 - $px) + abs($y + $height / 2 - $py)}]
      }
      lappend candidates [list $distance $x $y]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set orient [free_spot $x $y $width $height]
    if {$orient eq ""} continue
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    return $distance
  }
  error "no free row spot near ([microns $px], [microns $py]) for [$inst getName]"
}

proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# DRIVER CHAINS
set chains {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin]} continue
    set last [driver_of [$iterm getNet]]
    if {$last eq "" || [[[$last getInst] getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8" ||
        ![string match *u_last [[$last getInst] getName]]} {
      error "[$macro getName]/$pin is not driven by a pin driver's clkinv_8"
    }
    set last [$last getInst]
    set first [[driver_of [[$last findITerm A] getNet]] getInst]
    lappend chains [list $iterm $last $first]
  }
}

# LAST INVERTERS
set farthest 0
set total 0
set chains [lmap chain [lsort -integer -index 0 [lmap chain $chains {
  list [lindex [centre [lindex $chain 0]] 0] $chain
}]] {lindex $chain 1}]
foreach chain $chains {
  lassign $chain iterm last first
  set distance [place_near $last {*}[centre $iterm] 1]
  set farthest [expr {max($farthest, $distance)}]
  set total [expr {$total + $distance}]
}

# FIRST INVERTERS AND BUFFERS
foreach chain $chains {
  lassign $chain iterm last first
  $first swapMaster $first_master
  place_near $first {*}[centre [$last findITerm A]]

  # The buffer takes the first inverter's input, unless a constant drives it.
  set source [[$first findITerm A] getNet]
  set source_driver [driver_of $source]
  if {$source_driver ne "" && [[[$source_driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    set buffer [odb::dbInst_create $block $buffer_master "[$first getName]_sharpen"]
    set sharp [odb::dbNet_create $block "[$first getName]_sharp"]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $sharp
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $sharp
    place_near $buffer {*}[centre [$first findITerm A]]
    $sharp setDoNotTouch 1
    $first setDoNotTouch 1
  }

  $last setDoNotTouch 1
  [$iterm getNet] setDoNotTouch 1
  [[$last findITerm A] getNet] setDoNotTouch 1
}
puts [format "pin drivers: %d fixed at their SRAM pins, %.2f um from the pin on average, at most %.2f um" \
  [llength $chains] [microns [expr {$total / max(1, [llength $chains])}]] [microns $farthest]]
