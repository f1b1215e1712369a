set eco $::env(ECO_DIR)

# CLOCK-PIN SLEW AT TT
# The sign-off holds every register clock pin to 150 ps at tt, a corner the
# flow does not time, so this session lists the leaves that come within
# 10 ps of it on the routed layout.
if {[info exists ::env(LEAF_SLEW)]} {
  read_db $::env(IN_DB)
  define_corners tt
  read_liberty -corner tt $::env(KIT_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach lib [lsort [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]] {
    read_liberty -corner tt $lib
  }
  read_sdc $::env(SDC)
  read_spef -corner tt $eco/routed_tt.spef
  set_propagated_clock [all_clocks]
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set slew [get_property $pin slew_max_rise]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {$slew > 0.140 && (![dict exists $leaves $net] || [dict get $leaves $net] < $slew)} {
      dict set leaves $net $slew
    }
  }
  set handle [open $eco/slow_leaves.txt w]
  dict for {net slew} $leaves {
    puts $handle [list $net $slew]
    puts [format "eco: leaf %s at %.1f ps at tt" $net [expr {1000 * $slew}]]
  }
  close $handle
  exit
}

source flow/setup.tcl

# PARASITICS OF ONE CORNER
# The script runs itself once for each extraction corner, because OpenRCX
# takes one rules file a session.
if {[info exists ::env(EXTRACT_CORNER)]} {
  read_db $::env(IN_DB)
  lassign $::env(EXTRACT_CORNER) corner rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $eco/routed_$corner.spef
  exit
}

foreach {corner rules} {ss max ff min tt nom} {
  set ::env(EXTRACT_CORNER) [list $corner $rules]
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
}
unset ::env(EXTRACT_CORNER)
set ::env(LEAF_SLEW) 1
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
unset ::env(LEAF_SLEW)

read_db $::env(IN_DB)
apply_design_settings
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
read_spef -corner ss $eco/routed_ss.spef
read_spef -corner ff $eco/routed_ff.spef
set block [ord::get_db_block]

proc slack_line {stage} {
  format "eco: %s, setup wns %.3f tns %.3f, hold wns %.3f tns %.3f ns" $stage \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]
}
puts [slack_line "extracted before repair"]

# REPAIR
# Cells that stay keep their place: they are locked around legalisation, so
# only new and resized cells move.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {$iterm getName /}]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}
# The routing stage's guides miss the pins of the antenna diodes added after
# its global route, and the resizer refuses to rebuild such a net from them
# (RSZ-0074), in repair_timing and repair_design alike; without a global
# route it crashes. Each repair is therefore tried on its own, and a refusal
# is reported and leaves the database as that repair left it, so that the
# sign-off reports what is still open. The diodes also load their nets after
# the routing stage's last electrical repair, so slew and capacitance are
# repaired too, on placement estimates with margins that cover the extracted
# wire, about 1.25 times the estimate on the first routed layout.
global_route -start_incremental

# CLOCK ECO
# The taps were balanced on placement estimates, which miss the extracted
# arrival by 0.04 to 0.59 ns depending on the subtree, so the skew is
# settled here on the extracted layout. A leaf whose earliest sink is more
# than 0.5 ns ahead of the latest sink gets clkbuf_2 pads in front of its
# driver until it is within 0.45 ns. Each pad's gain is its delay from the
# kit's ss tables less what the driver gains from the pad's sharper slew.
# A leaf listed as slow at tt gets a second driver for half its sinks.
source flow/clock_trunk.tcl
source flow/clock_balance.tcl

proc pad_gain {count slew cell} {
  set load_delay [expr {$cell eq "clkinv_8" ? 0.29 : 0.196}]
  set out [expr {$cell eq "clkinv_8" ? 0.19 : 0.066}]
  set delay 0.0
  set input $slew
  for {set pad 1} {$pad < $count} {incr pad} {
    set delay [expr {$delay + 0.19 + 0.43 * ($input - 0.1)}]
    set input 0.066
  }
  expr {$delay + $load_delay + 0.43 * ($input - 0.1) - 0.46 * ($slew - $out)}
}

proc leaf_windows {} {
  set windows {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $windows $net]} {
      dict set windows $net [list $arrival $arrival]
    } else {
      lassign [dict get $windows $net] early late
      dict set windows $net [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}]]
    }
  }
  return $windows
}

# A pad takes the leaf driver's 20 fF input off its parent net, so the
# leaves left beside it come in earlier. After each pass the arrivals are
# timed again, with the pads' own nets unextracted, and leaves that fell
# out of the window are padded in a further pass.
set padded 0
set pads 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set windows [leaf_windows]
  set latest [tcl::mathfunc::max {*}[lmap {net window} $windows {lindex $window 1}]]
  set earliest [tcl::mathfunc::min {*}[lmap {net window} $windows {lindex $window 0}]]
  if {$pass == 1} {
    puts [format "eco: core_clk %.3f to %.3f ns at ss before the clock ECO" $earliest $latest]
  } else {
    puts [format "eco: core_clk %.3f to %.3f ns at ss before pass %d of the pads" $earliest $latest $pass]
  }
  set suffix [expr {$pass == 1 ? "skew" : "skew_$pass"}]
  set pass_padded 0
  dict for {name window} $windows {
    lassign $window early late
    if {$early >= $latest - 0.5} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the database" }
    set driver [net_driver $net]
    set cell [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
    if {$cell ni {clkinv_8 clkbuf_8}} {
      puts "eco: leaf $name is driven by $cell, not padded"
      continue
    }
    set input [input_of $driver]
    set slew [get_property [get_pins [$input getName /]] slew_max_rise]
    set count 1
    while {$count < 3 && $early + [pad_gain $count $slew $cell] < $latest - 0.45} { incr count }
    while {$count > 1 && $late + [pad_gain $count $slew $cell] > $latest - 0.02} { incr count -1 }
    lassign [$driver getLocation] x y
    for {set pad 1} {$pad <= $count} {incr pad} {
      set pad_net [clock_cell [$driver getName]_${suffix}_$pad clkbuf_2 [microns $x] [microns $y] [$input getNet]]
      move_sink $input $pad_net
    }
    incr pass_padded
    incr pads $count
    puts [format "  leaf %s %.3f to %.3f ns, %d pads of about %.3f ns" $name $early $late $count \
      [pad_gain $count $slew $cell]]
  }
  incr padded $pass_padded
  if {$pass_padded == 0} break
}
puts "eco: $padded leaves padded with $pads clkbuf_2"

set handle [open $eco/slow_leaves.txt]
set slow [split [string trim [read $handle]] "\n"]
close $handle
foreach line $slow {
  if {$line eq ""} continue
  set net [$block findNet [lindex $line 0]]
  set driver [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [list {*}[pin_point $iterm] $iterm]
    }
  }
  lassign [split_points $sinks 1 2] kept moved
  lassign [middle_of $moved] x y
  set cell [string map {sky130_fd_sc_hd__ ""} [[$driver getMaster] getName]]
  set split [clock_cell [$driver getName]_split $cell $x $y [[input_of $driver] getNet]]
  foreach sink $moved { move_sink [lindex $sink 2] $split }
  puts "eco: leaf [lindex $line 0] split, [llength $moved] of [llength $sinks] sinks to a second $cell"
}

if {[catch {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_utilization 75} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin 0.02 -max_buffer_percent 2 -max_utilization 75} message]} {
  puts "eco: hold repair stopped: $message"
}
estimate_parasitics -placement
if {[catch {repair_design -slew_margin 25 -cap_margin 20} message]} {
  puts "eco: electrical repair stopped: $message"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![$inst isFixed] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
  }
}

# WIRES OF CHANGED NETS
# Every net whose pins changed, or that is on a new, moved or resized cell,
# loses its wire, so that the router connects it afresh. Comparing pins also
# catches a net that kept its cells but lost a removed buffer.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
  }
}

# SRAM PIN WIRES
# The met4 address and mask pins on the macros' top and bottom edges get
# their wires drawn here, in a session of their own after the routing stage:
# a second detailed route in the session of the first puts back the routes
# it made before (runs/route-9.rst). The changed nets lose their wires
# first, so that the drawing sees only the wires that stay, and the nets in
# its way are released to the router with them.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set ::sram_wires_mode routed
source flow/sram_wires.tcl
dict for {name value} $::released { dict set changed $name [$block findNet $name] }

# WIRES AT ROUTER WINDOW EDGES
# Detailed routing reads kept wires back in windows made of whole
# global-routing cells. Where a window edge cuts a pin and the centre line of
# the pin's own wire reaches the edge on that pin, the window beyond the edge
# holds a piece of the pin but none of its access points, and the router
# stops (DRT-1231). Such nets lose their wire too. The windows shift between
# passes, so every cell edge is checked.
proc edges_between {edges low high} {
  set inside {}
  foreach edge [lrange $edges [expr {[lsearch -sorted -integer -bisect $edges $low] + 1}] end] {
    if {$edge >= $high} break
    lappend inside $edge
  }
  return $inside
}

if {[dict size $changed] || [dict size $::sram_wires]} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set cut_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set across [edges_between $grid_x [$rect xMin] [$rect xMax]]
        set along [edges_between $grid_y [$rect yMin] [$rect yMax]]
        if {[llength $across] || [llength $along]} {
          dict lappend cut_pins [$net getName] [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] \
            [$rect yMax] $across $along [$iterm getName /]]
        }
      }
    }
  }

  set window_nets 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  dict for {name pins} $cut_pins {
    set net [$block findNet $name]
    set cut ""
    $paths begin [$net getWire]
    while {$cut eq "" && [$paths getNextPath $path]} {
      while {$cut eq "" && [$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        } else {
          set x0 [set x1 [expr {($x0 + $x1) / 2}]]
        }
        foreach pin $pins {
          lassign $pin pin_layer left bottom right top across along pin_name
          if {$pin_layer ne $layer} continue
          set low_x [expr {max($x0, $left)}]
          set high_x [expr {min($x1, $right)}]
          set low_y [expr {max($y0, $bottom)}]
          set high_y [expr {min($y1, $top)}]
          if {$low_x > $high_x || $low_y > $high_y} continue
          foreach edge $across { if {$edge >= $low_x && $edge <= $high_x} { set cut $pin_name } }
          foreach edge $along { if {$edge >= $low_y && $edge <= $high_y} { set cut $pin_name } }
          if {$cut ne ""} break
        }
      }
    }
    if {$cut ne ""} {
      dict set changed $name $net
      incr window_nets
      puts "  net $name at $cut"
    }
  }
  puts "eco: $window_nets nets with a pin cut by a router window edge"
}

# Wires released. A drawn wire cut by a window edge goes too, and is named.
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[dict exists $::sram_wires $name]} {
    dict unset ::sram_wires $name
    puts "eco: SRAM pin wire of $name released at a router window edge"
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
puts "eco: [dict size $changed] nets rerouted"

# ROUTE
if {[dict size $changed] || [dict size $::sram_wires]} {
  detailed_route -output_drc $::env(REPORTS)/drc.rpt -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas -report_file $::env(REPORTS)/antennas.rpt]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $::env(REPORTS)/drc.rpt -droute_end_iter 64 -verbose 1
  }
}
set kept_changed [sram_wires_kept]
puts "eco: [expr {[dict size $::sram_wires] - [llength $kept_changed]}] of [dict size $::sram_wires] drawn SRAM pin wires kept as drawn by detailed routing"
foreach name $kept_changed { puts "  changed by the router: $name" }
set handle [open $eco/sram_wires.txt w]
dict for {name drawn} $::sram_wires { puts $handle [list $name [expr {$name ni $kept_changed}] $drawn] }
close $handle
global_connect
write_db $::env(OUT_DB)
