source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design ndec
set block [ord::get_db_block]

# MACROS
# The ten macros are found by query, and the netlist may hold no other.
set north_row {u_vit/u_surv/u_macro u_ldpc/u_app0/u_macro u_ldpc/u_app1/u_macro u_ldpc/u_chk0/u_macro}
set south_row {u_ldpc/u_chk1/u_macro u_ldpc/u_app2/u_macro u_ldpc/u_app3/u_macro u_ldpc/u_chk2/u_macro}
set deint u_deint/u_sram/u_macro
set has u_has/u_store/u_macro

set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned [lsort [concat $north_row $south_row [list $deint $has]]]
if {[lsort $macros] ne $planned} {
  error "the netlist's macros are not the ten of the floorplan: [lsort $macros]"
}

# OUTLINE
# Fixed at RTL freeze (plan, "Floorplan"), so that a later synthesis moves no
# macro or pin. The report gives the starting utilization against it.
set site_width 0.46
set row_height 2.72
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is not a whole number of sites and rows"
}
set margin_x [expr {$site_width * ceil($::env(CORE_MARGIN) / $site_width)}]
set margin_y [expr {$row_height * ceil($::env(CORE_MARGIN) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um2, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {$die_width * $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
apply_design_settings

# MACRO PLACEMENT
# Rows sit an outer channel away from the north and south core edges, for the
# write-side registers and the drivers of the bottom-edge pins. A macro's top
# edge lies SRAM_GRID_OFFSET above a multiple of SRAM_GRID, which routes clean.
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set grid $::env(SRAM_GRID)
set grid_offset $::env(SRAM_GRID_OFFSET)

proc place_macro_at {name orient left bottom} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient [dict get {N R0 FS MX FN MY S R180} $orient]
  $inst setLocation [dbu $left] [dbu $bottom]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [dbu $left] - [$box xMin]}] [expr {2 * [dbu $bottom] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Lowest and highest bottom edge whose top edge is on the grid.
proc grid_bottom_up {bottom height} {
  global grid grid_offset
  set top [expr {$grid * ceil(($bottom + $height - $grid_offset) / $grid) + $grid_offset}]
  expr {$top - $height}
}
proc grid_bottom_down {bottom height} {
  global grid grid_offset
  set top [expr {$grid * floor(($bottom + $height - $grid_offset) / $grid) + $grid_offset}]
  expr {$top - $height}
}

lassign [macro_size $deint] deint_width deint_height
place_macro_at $deint N [expr {$core_left + $channel}] [grid_bottom_up [expr {$core_bottom + $channel}] $deint_height]

set x [expr {$core_left + $channel + $deint_width + $gap}]
foreach south $south_row north $north_row {
  lassign [macro_size $south] width height
  place_macro_at $south N $x [grid_bottom_up [expr {$core_bottom + $channel}] $height]
  lassign [macro_size $north] width height
  place_macro_at $north FS $x [grid_bottom_down [expr {$core_top - $channel - $height}] $height]
  set x [expr {$x + $width + $gap}]
}

lassign [macro_size $has] has_width has_height
set mid_line [expr {($core_bottom + $core_top) / 2.0}]
place_macro_at $has N [expr {$core_right - $channel - $has_width}] \
  [grid_bottom_down [expr {$mid_line - $has_height / 2.0}] $has_height]

foreach name $planned {
  set box [[$block findInst $name] getBBox]
  puts [format "macro %-24s %-4s (%.2f %.2f) (%.2f %.2f)" $name [[$block findInst $name] getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# PIN NOTCHES
# The halo is cut back in front of every address and mask pin, so that the
# last inverter of its driver can sit against the macro edge (plan, "SRAM pin
# drivers"). A notch spans the pin field along the edge plus room for the
# inverters and their taps, and the whole halo depth.
set halo [dbu $::env(MACRO_HALO)]
set notch_margin(along) [dbu 8.5]
set notch_margin(side) [dbu 3]

proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Pieces of the span low..high left over by the holes.
proc cut_span {low high holes} {
  set pieces {}
  foreach hole $holes {
    lassign $hole hole_low hole_high
    if {$hole_high <= $low || $hole_low >= $high} continue
    if {$hole_low > $low} { lappend pieces [list $low $hole_low] }
    set low [expr {max($low, $hole_high)}]
  }
  if {$low < $high} { lappend pieces [list $low $high] }
  return $pieces
}

set notches {}
foreach name $planned {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set fields [dict create bottom {} top {} left {} right {}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [lindex [lsort -integer -index 1 [list [list bottom [expr {$y - [$box yMin]}]] \
      [list top [expr {[$box yMax] - $y}]] [list left [expr {$x - [$box xMin]}]] \
      [list right [expr {[$box xMax] - $x}]]]] 0 0]
    if {$edge in {bottom top}} {
      dict lappend fields $edge [list [expr {$x - $notch_margin(along)}] [expr {$x + $notch_margin(along)}]]
    } else {
      dict lappend fields $edge [list [expr {$y - $notch_margin(side)}] [expr {$y + $notch_margin(side)}]]
    }
  }
  dict for {edge spans} $fields {
    set spans [merge_spans $spans]
    dict set fields $edge $spans
    foreach span $spans {
      lassign $span low high
      switch $edge {
        bottom { lappend notches [list $low [expr {[$box yMin] - $halo}] $high [$box yMin] $edge] }
        top    { lappend notches [list $low [$box yMax] $high [expr {[$box yMax] + $halo}] $edge] }
        left   { lappend notches [list [expr {[$box xMin] - $halo}] $low [$box xMin] $high $edge] }
        right  { lappend notches [list [$box xMax] $low [expr {[$box xMax] + $halo}] $high $edge] }
      }
    }
  }

  # The halo in pieces around the notches.
  set x1 [expr {[$box xMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  foreach piece [cut_span $x1 $x2 [dict get $fields bottom]] {
    odb::dbBlockage_create $block [lindex $piece 0] [expr {[$box yMin] - $halo}] [lindex $piece 1] [$box yMin]
  }
  foreach piece [cut_span $x1 $x2 [dict get $fields top]] {
    odb::dbBlockage_create $block [lindex $piece 0] [$box yMax] [lindex $piece 1] [expr {[$box yMax] + $halo}]
  }
  foreach piece [cut_span [$box yMin] [$box yMax] [dict get $fields left]] {
    odb::dbBlockage_create $block $x1 [lindex $piece 0] [$box xMin] [lindex $piece 1]
  }
  foreach piece [cut_span [$box yMin] [$box yMax] [dict get $fields right]] {
    odb::dbBlockage_create $block [$box xMax] [lindex $piece 0] $x2 [lindex $piece 1]
  }
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "floorplan: [llength $notches] pin notches in the macro halos"

# GAPS
# Soft blockages keep the global placer out of the 60 um gaps, whose mouths
# otherwise overflow in routing.
foreach row [list [concat [list $deint] $south_row] $north_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [[$block findInst $left] getBBox]
    set right_box [[$block findInst $right] getBBox]
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    set blockage [odb::dbBlockage_create $block [expr {[$left_box xMax] + $halo}] $bottom \
      [expr {[$right_box xMin] - $halo}] $top]
    $blockage setSoft
  }
}

# WELL TAPS
# Rows are first cut only at the macro outline less the rail's half width,
# so that the power grid lays its met1 rails up to the macro edges. The rows
# are then trimmed to the halo pieces, and the taps in them go with them.
set rail_clearance 0.24
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $rail_clearance -halo_width_y $rail_clearance

# Supplies are joined before the pin drivers become dont_touch, which global_connect skips.
source flow/pdn.tcl

# ROWS IN THE HALOS
# tapcell's taps in the halos and notches go, and the rows are cut to the
# halo pieces, so that the notches keep their rows.
set halos {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend halos [$blockage getBBox] }
}
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set keep_outs [concat [lmap box $halos {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}] $notches]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      odb::dbInst_destroy $inst
      break
    }
  }
}
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set holes {}
  foreach halo_box $halos {
    if {[$halo_box yMin] < [$box yMax] && [$halo_box yMax] > [$box yMin]} {
      lappend holes [list [$halo_box xMin] [$halo_box xMax]]
    }
  }
  set pieces [cut_span [$box xMin] [$box xMax] [merge_spans $holes]]
  if {$pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set name [$row getName]
  set origin [$box xMin]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr trimmed
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {$origin + $site_width * int(ceil(double($low - $origin) / $site_width))}]
    set count [expr {($high - $first) / $site_width}]
    if {$count < 1} continue
    odb::dbRow_create $block ${name}_[incr index] $site $first $y $orient HORIZONTAL $count $site_width
  }
}

# TAPS IN THE NOTCHES
# The latch-up rules (LU.2, LU.3) want every diffusion within 15 um of a tap,
# and each notch row keeps every point within 14 um of a tap in its own row.
# A notch along a top or bottom edge is a row piece of its own and gets taps
# from its ends. A side notch extends a row towards the macro, and a tap that
# it needs goes 14 um back from the row's end, off the spot before the pin.
set tap_width [$tap_master getWidth]
set reach [dbu 14]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend taps $y $x
}

proc add_tap {row x} {
  global block tap_master taps added
  set y [[$row getBBox] yMin]
  set tap [odb::dbInst_create $block $tap_master "notch_tap_[incr added]"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x $y
  $tap setPlacementStatus LOCKED
  dict lappend taps $y $x
}

proc nearest_tap {y x} {
  global taps
  set nearest [expr {1 << 30}]
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] { set nearest [expr {min($nearest, abs($tap - $x))}] }
  }
  return $nearest
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set site_width [[$row getSite] getWidth]
  set origin [$box xMin]
  foreach notch $notches {
    lassign $notch n1 m1 n2 m2 edge
    if {$m1 >= [$box yMax] || $m2 <= $y || $n1 >= [$box xMax] || $n2 <= [$box xMin]} continue
    switch $edge {
      left {
        set end [expr {[$box xMax] - $tap_width}]
        if {[nearest_tap $y $end] > $reach} {
          add_tap $row [expr {$origin + $site_width * int(ceil(double($end - $reach - $origin) / $site_width))}]
        }
      }
      right {
        set end [$box xMin]
        if {[nearest_tap $y $end] > $reach} {
          add_tap $row [expr {$origin + $site_width * int(floor(double($end + $reach - $origin) / $site_width))}]
        }
      }
      default {
        set low [$box xMin]
        set high [expr {[$box xMax] - $tap_width}]
        set point $low
        while {$point <= $high} {
          if {[nearest_tap $y $point] > $reach} {
            set target [expr {$point == $low ? $low : min($point + $reach, $high)}]
            add_tap $row [expr {$origin + $site_width * int(floor(double($target - $origin) / $site_width))}]
          }
          set point [expr {$point + $reach - [nearest_tap $y $point] + $site_width}]
        }
      }
    }
  }
}
global_connect
puts "floorplan: $trimmed rows trimmed to the halos, $added taps added in the notches"

source flow/pin_drivers.tcl
source flow/pins.tcl

write_db $::env(OUT_DB)
