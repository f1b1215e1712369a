set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_targets: FAIL $message"
}

# FLOW SETTINGS
foreach {name target} {CORE_WIDTH 2950.44 CORE_HEIGHT 1844.16 MACRO_GAP 60 MIN_ROUTING_LAYER met1
    MAX_ROUTING_LAYER met4 STRAP_PITCH 27.2 STRAP_WIDTH 1.6 SCAN_CORE_CHAINS 8} {
  if {![info exists ::env($name)] || $::env($name) ne $target} {
    fail "setting $name is [expr {[info exists ::env($name)] ? $::env($name) : "unset"}], target $target"
  }
}

if {![file exists $::env(DB)]} {
  puts "check_targets: FAIL, no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
proc um {dbu} { global per_micron; expr {double($dbu) / $per_micron} }
set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# Placed cells, taps and macros over the core, against the 68% that routed clean on four layers.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "check_targets: placed utilization %.1f%%" $utilization]
if {$utilization > 68.0} { fail [format "placed utilization %.1f%% over 68%%" $utilization] }
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.6) > 0.01} { fail [format "core aspect %.3f, target 1.6" $aspect] }

# MACROS
set north_row {u_vit/u_surv/u_macro u_ldpc/u_app0/u_macro u_ldpc/u_app1/u_macro u_ldpc/u_chk0/u_macro}
set south_row {u_ldpc/u_chk1/u_macro u_ldpc/u_app2/u_macro u_ldpc/u_app3/u_macro u_ldpc/u_chk2/u_macro}
set orientations [dict create u_deint/u_sram/u_macro R0 u_has/u_store/u_macro R0]
foreach name $north_row { dict set orientations $name MX }
foreach name $south_row { dict set orientations $name R0 }

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {[lsort $macros] ne [lsort [dict keys $orientations]]} {
  fail "macros [lsort $macros] are not the floorplan's ten"
}
dict for {name orient} $orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], target $orient" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} { fail "$name is outside the core" }
  set top [um [$box yMax]]
  set above [expr {$top - 6.9 * floor($top / 6.9)}]
  if {$above < 0.8 || $above > 1.5} { fail [format "%s top edge %.2f is %.2f um above the 6.9 um grid" $name $top $above] }
}
foreach row [list [concat u_deint/u_sram/u_macro $south_row] $north_row] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set gap [um [expr {[[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax]}]]
    if {abs($gap - 60.0) > 0.5} { fail [format "%s to %s is %.2f um apart, not 60" $left $right $gap] }
  }
}
set north_bottom [[[$block findInst [lindex $north_row 0]] getBBox] yMin]
set south_top [[[$block findInst [lindex $south_row 0]] getBBox] yMax]
set has_box [[$block findInst u_has/u_store/u_macro] getBBox]
set mid [expr {([$core yMin] + [$core yMax]) / 2}]
if {[$has_box yMin] > $mid || [$has_box yMax] < $mid} { fail "HAS is off the mid-line" }
if {$north_bottom < ($mid + [$core yMax]) / 2 - [$core dy] / 4} { fail "north row is not in the north half" }

# KEEP-OUTS
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft; continue }
  lappend hard [$blockage getBBox]
}
# The 5 um halo may open only in notches before address and mask pins, and
# no point of a notch may lie more than 10 um from such a pin.
set halo [expr {5 * $per_micron}]
set reach [expr {10 * $per_micron}]
foreach name [dict keys $orientations] {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set bands [dict create \
    bottom [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMin] - $halo}] [$box yMin]] \
    top [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMax] [expr {[$box yMax] + $halo}]] \
    left [list [$box yMin] [$box yMax] [expr {[$box xMin] - $halo}] [$box xMin]] \
    right [list [$box yMin] [$box yMax] [$box xMax] [expr {[$box xMax] + $halo}]]]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  dict for {edge band} $bands {
    lassign $band low high depth_low depth_high
    set along [expr {$edge in {bottom top}}]
    set spans {}
    foreach blockage $hard {
      lassign [expr {$along ? [list [$blockage xMin] [$blockage xMax] [$blockage yMin] [$blockage yMax]]
        : [list [$blockage yMin] [$blockage yMax] [$blockage xMin] [$blockage xMax]]}] b1 b2 d1 d2
      if {$d1 <= $depth_low && $d2 >= $depth_high && $b2 > $low && $b1 < $high} { lappend spans [list $b1 $b2] }
    }
    set point $low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span b1 b2
      if {$b1 > $point} {
        set served [lmap pin $pins {
          lassign $pin x y
          set position [expr {$along ? $x : $y}]
          set across [expr {$along ? $y : $x}]
          expr {$position >= $point && $position <= $b1 && $across >= $depth_low - $halo && $across <= $depth_high + $halo ? $position : [continue]}
        }]
        set open_end $point
        foreach position [lsort -integer $served] {
          if {$position - $open_end > $reach} break
          set open_end [expr {$position + $reach}]
        }
        if {$open_end < $b1} {
          fail [format "%s has no 5 um halo on its %s edge from %.2f to %.2f um" $name $edge [um $point] [um $b1]]
        }
      }
      set point [expr {max($point, $b2)}]
    }
    if {$point < $high} {
      fail [format "%s has no 5 um halo on its %s edge from %.2f to %.2f um" $name $edge [um $point] [um $high]]
    }
  }
}
if {$soft < 7} { fail "$soft soft blockages, the seven gaps between row macros need one each" }
# Global placement may leave cells in a halo, which legalization clears, so
# cells are held out of the halos only on a legalized database.
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {!$legalized || [$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach halo $hard {
    if {[$box xMin] < [$halo xMax] && [$box xMax] > [$halo xMin] && [$box yMin] < [$halo yMax] && [$box yMax] > [$halo yMin]} {
      fail "[$inst getName] lies in a macro halo"
      break
    }
  }
}

# RTL CELLS
# The clock gates and the SRAM pin drivers that the RTL instantiates survive:
# every u_cell of a clock gate is an sdlclkp, and every addr0, addr1 and
# wmask0 pin is driven by a clkinv_8 (u_last) behind an inverter (u_first).
set gates 0
foreach inst [$block getInsts] {
  if {[string match */u_cell [$inst getName]]} {
    incr gates
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} { fail "[$inst getName] is no longer a clock gate" }
  }
}
if {$gates == 0} { fail "no clock gate of the RTL is left" }
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
foreach name [dict keys $orientations] {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} continue
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set last [driver_inst [$iterm getNet]]
    set first [expr {$last eq "" ? "" : [driver_inst [[$last findITerm A] getNet]]}]
    if {$last eq "" || [[$last getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8" || ![string match *u_last [$last getName]] ||
        $first eq "" || ![string match *u_first [$first getName]] || ![regexp {__(clk)?inv_} [[$first getMaster] getName]]} {
      fail "$name/[[$iterm getMTerm] getName] has lost its pin driver"
    }
  }
}

# PIN SIDES
set mid_y [um $mid]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met2 met3 met4}} { fail "$name has a pin on $layer" }
      if {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } else { set side other }
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set wanted [expr {[string match msg_* $name] ? "east" : "west"}]
  if {$side ne $wanted} { fail "$name is on the $side side, target $wanted" }
  if {$name eq "core_clk" && abs($y - $mid_y) > 2.0} { fail [format "core_clk at y %.2f, mid-line %.2f" $y $mid_y] }
}

# ROUTING LAYERS
# met5 holds only the supply straps: 1.6 um wide, 27.2 um apart for each net.
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
          if {[[$decoder getLayer] getName] eq "met5"} { fail "signal net [$net getName] on met5"; break }
        }
      }
    }
    continue
  }
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      if {[$box getDX] > [$box getDY]} {
        if {abs([um [$box getDY]] - 1.6) > 0.01} { fail "[$net getName] met5 strap [um [$box getDY]] um wide" }
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  if {[llength $centres] < 2} { fail "[$net getName] has no met5 straps" }
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    if {abs([um [expr {$b - $a}]] - 27.2) > 0.01} { fail [format "%s met5 straps %.2f um apart" [$net getName] [um [expr {$b - $a}]]]; break }
  }
}

# SCAN CHAINS
# Eight chains on core_clk, one on ctl_clk, one on sym_clk, of about 800
# flops, each within its domain and not ending on a synchronizer's first stage.
source flow/scan_trace.tcl
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ctl_clk sym_clk}
# Net names that carry scan_en, through the buffers that repair put on it.
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set enable_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
set on_chain {}
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__(df|edf|dl)[a-z]*_\d} $master]} { fail "[$inst getName] is $master, not a scan flop" }
  if {[regexp {__sdf[rsx]tp_} $master]} {
    incr flops
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} { fail "[$inst getName] SCE is not on scan_en" }
  }
}
set total 0
for {set index 0} {$index < 10} {incr index} {
  set chain [trace_chain $index]
  set clock [lindex $chain_clocks $index]
  if {[llength $chain] == 0} { fail "chain $index is empty or broken"; continue }
  foreach inst $chain {
    if {[dict exists $on_chain $inst]} { fail "[$inst getName] is on two chains" }
    dict set on_chain $inst $index
    set domain [clock_port [$inst findITerm CLK]]
    if {$domain ne $clock} { fail "chain $index ($clock) holds [$inst getName] on $domain"; break }
  }
  if {[first_stage [lindex $chain end] $clock]} { fail "chain $index ends on a first stage, [[lindex $chain end] getName]" }
  puts [format "check_targets: chain %d on %s, %d flops" $index $clock [llength $chain]]
  incr total [llength $chain]
}
if {$total != $flops} { fail "$total flops on chains of $flops scan flops" }
set core_lengths [lmap index {0 1 2 3 4 5 6 7} {llength [trace_chain $index]}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "core_clk chains are unbalanced: $core_lengths"
}

if {[llength $failures]} {
  puts "check_targets: FAIL ([llength $failures] faults)"
  exit 1
}
puts "check_targets: PASS"
