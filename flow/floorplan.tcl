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

# KEEP-OUTS
# A hard halo keeps cells off the macro edges. Soft blockages keep the global
# placer out of the 60 um gaps, whose mouths otherwise overflow in routing.
set halo [dbu $::env(MACRO_HALO)]
foreach name $planned {
  set box [[$block findInst $name] getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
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
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Supplies are joined before the pin drivers become dont_touch, which global_connect skips.
source flow/pdn.tcl
source flow/pin_drivers.tcl
source flow/pins.tcl

write_db $::env(OUT_DB)
