source flow/setup.tcl
package require json

read_db $::env(IN_DB)
apply_design_settings
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports
file delete $reports/cone_paths.rpt $reports/changed_nets.rpt

# Names in the database escape the brackets of bus bits.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc plain_name {name} { string map {\\[ [ \\] ]} $name }

proc fail {message} {
  puts "functional_eco: FAIL, $message"
  error "functional_eco: $message"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc net_pins {net} {
  concat [lsort [lmap iterm [$net getITerms] {$iterm getName /}]] [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
}

proc is_diode {inst} { expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} }

# CONES OF THE NEW NETLIST
set libraries [concat [list $::env(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  [lsort [glob $::env(KIT_DIR)/sram/*_ss.lib]]]
exec python3 scripts/eco_cones.py --netlist $::env(NETLIST) --liberty {*}$libraries --top [$block getName] \
  --registers {*}$::env(ECO_REGISTERS) --out $reports/cones.json >@ stdout 2>@ stderr
set handle [open $reports/cones.json]
set cones [json::json2dict [read $handle]]
close $handle

# START STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set pins_before [$net getName] [net_pins $net] }
}

# REGISTERS
# A register of the new netlist is found under its own name. The database
# holds its scan twin (dfrtp becomes sdfrtp), whose D pin is the functional input.
proc same_register {inst master} {
  regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] "" found
  regsub {_[0-9]+$} [string map {sky130_fd_sc_hd__ ""} $master] "" wanted
  expr {$found eq $wanted || $found eq "s$wanted"}
}

set expressions [lmap pattern $::env(ECO_REGISTERS) {
  string cat ^ [join [lmap part [split $pattern *] {regsub -all {[][\\$.^(){}+?|]} $part {\\&}}] .*] $
}]
set registers {}
set matches {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  foreach expression $expressions {
    if {[regexp $expression $name]} {
      dict set registers $name $inst
      dict incr matches $expression
      break
    }
  }
}
foreach pattern $::env(ECO_REGISTERS) expression $expressions {
  if {![dict exists $matches $expression]} { fail "no instance matches $pattern" }
}
set wanted [lsort [dict keys [dict get $cones registers]]]
set found [lsort [dict keys $registers]]
foreach name $wanted {
  if {$name ni $found} { fail "register $name of the new netlist is not in the database" }
}
foreach name $found {
  if {$name ni $wanted} { fail "$name matches ECO_REGISTERS but is no changed register of the new netlist" }
}
dict for {name register} [dict get $cones registers] {
  set inst [dict get $registers $name]
  if {![[$inst getMaster] isSequential] || ![same_register $inst [dict get $register master]]} {
    fail "$name is a [[$inst getMaster] getName] in the database, not a twin of [dict get $register master]"
  }
  if {[$inst findITerm [dict get $register pin]] eq "NULL"} { fail "$name has no pin [dict get $register pin]" }
}
puts "functional_eco: [dict size $registers] registers in the database"

# LEAVES
set leaf_nets {}
dict for {key leaf} [dict get $cones leaves] {
  if {[dict exists $leaf port]} {
    set bterm [$block findBTerm [db_name [dict get $leaf port]]]
    if {$bterm eq "NULL"} { fail "no port [dict get $leaf port] for leaf $key" }
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [db_name [dict get $leaf instance]]]
    if {$inst eq "NULL"} { fail "no instance [dict get $leaf instance] for leaf $key" }
    if {![same_register $inst [dict get $leaf master]]} {
      fail "leaf [dict get $leaf instance] is a [[$inst getMaster] getName], not a [dict get $leaf master]"
    }
    set iterm [$inst findITerm [dict get $leaf pin]]
    if {$iterm eq "NULL"} { fail "leaf [dict get $leaf instance] has no pin [dict get $leaf pin]" }
    set net [$iterm getNet]
  }
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { fail "leaf $key has no signal net" }
  dict set leaf_nets $key $net
}
puts "functional_eco: [dict size $leaf_nets] leaves in the database"

# DEAD CELLS
# A cell is swept when no live load is left on its outputs. Loads listed in
# gone are treated as removed already, and antenna diodes count as no load.
proc sweepable {inst} {
  global before
  if {![dict exists $before [$inst getName]]} { return 0 }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [string match *conb_* [$master getName]]} { return 0 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ne "SIGNAL")} { return 0 }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$outputs > 0}
}

proc dead_cells {nets gone} {
  set dead {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [dict exists $dead [$driver getName]] || ![sweepable $driver]} continue
    set live 0
    foreach output [$driver getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      if {[llength [[$output getNet] getBTerms]]} { set live 1 }
      foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_diode $inst] || [dict exists $gone [$iterm getName /]] ||
            [dict exists $dead [$inst getName]]} continue
        set live 1
      }
    }
    if {$live} continue
    dict set dead [$driver getName] $driver
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $dead
}

set d_pins {}
set d_nets {}
dict for {name register} [dict get $cones registers] {
  set iterm [[dict get $registers $name] findITerm [dict get $register pin]]
  dict set d_pins [$iterm getName /] $iterm
  if {[$iterm getNet] ne "NULL"} { lappend d_nets [$iterm getNet] }
}
set doomed [dead_cells $d_nets $d_pins]
puts "functional_eco: [dict size $doomed] cells of the old cones drive nothing once the D pins move"

# TIMING AT THE START
# Placement estimates stand for every net, the routed ones too, before and
# after the change. The cone ends only at the changed registers' D pins.
proc sta_pins {iterms} {
  lmap iterm $iterms { get_pins [$iterm getName /] }
}

proc worst_slack {pins corner delay {through 0}} {
  set side [expr {$through ? "-through" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $side $pins -corner $corner -path_delay $delay -group_path_count 10000 \
      -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} { fail "no timed path [string trimleft $side -] [llength $pins] pins at $corner" }
  return $worst
}

set ::clock_tree_built 1
read_flow_constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ndec_func.sdc"}]
estimate_parasitics -placement
set endpoints [sta_pins [dict values $d_pins]]
set leaf_pins [sta_pins [lmap {key leaf} [dict get $cones leaves] {
  if {[dict exists $leaf port]} continue
  [$block findInst [db_name [dict get $leaf instance]]] findITerm [dict get $leaf pin]
}]]
set start_slacks {}
foreach corner {ss ff} {
  foreach delay {max min} {
    dict set start_slacks $corner $delay cone [worst_slack $endpoints $corner $delay]
    dict set start_slacks $corner $delay leaves [worst_slack $leaf_pins $corner $delay 1]
  }
}

# BUFFERED COPIES OF THE LEAVES
# Repair has buffered some leaf nets towards u_has (gf_busy and has_page_event
# come from buf_8 repeaters there). Each gate input takes the copy of its leaf
# with a surviving pin nearest to the gate, so that the new load hangs on the
# strongest nearby driver and adds the least wire. Delay cells of hold repair
# are not followed, and buffers of the old cones are left to the sweep.
proc copies {net} {
  global doomed
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $doomed [$inst getName]]} continue
      if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set copy [$output getNet]
        if {[$output isOutputSignal] && $copy ne "NULL" && [$copy getSigType] eq "SIGNAL" && $copy ni $found} {
          lappend found $copy
        }
      }
    }
  }
  return $found
}

proc surviving_points {net} {
  global doomed
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $doomed [$inst getName]] || [is_diode $inst]} continue
    if {[string match {*/S[CD][DE]} [$iterm getName /]]} continue
    lappend points [center $inst]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

set leaf_copies {}
dict for {key net} $leaf_nets {
  set choices {}
  foreach copy [copies $net] {
    set points [surviving_points $copy]
    if {[llength $points]} { lappend choices [list $copy $points] }
  }
  dict set leaf_copies $key $choices
}

proc nearest_copy {key x y} {
  global leaf_copies
  set best ""
  foreach choice [dict get $leaf_copies $key] {
    lassign $choice net points
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net {*}$point] }
    }
  }
  return [lrange $best 1 end]
}

# CELL TARGETS
# Each gate starts at the centre of the registers that it feeds and then
# moves to the mean of its pins' places for a few rounds, with leaves and
# registers held where they are.
set gates [dict get $cones gates]
set cone_nets [dict get $cones nets]
set cone_loads {}
dict for {name gate} $gates {
  dict for {pin key} [dict get $gate inputs] { dict lappend cone_loads $key [list gate $name] }
}
dict for {name register} [dict get $cones registers] {
  dict lappend cone_loads [dict get $register net] [list register $name]
}

set places {}
dict for {name gate} $gates {
  set points [lmap register [dict get $gate registers] { center [dict get $registers $register] }]
  dict set places $name [list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
    [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
}

proc pin_points {name x y} {
  global gates cone_nets cone_loads places registers
  set points {}
  dict for {pin key} [dict get $gates $name inputs] {
    if {[dict exists $cone_nets $key]} {
      lappend points [dict get $places [dict get $cone_nets $key gate]]
    } else {
      lappend points [lrange [nearest_copy $key $x $y] 1 2]
    }
  }
  dict for {pin key} [dict get $gates $name outputs] {
    foreach load [dict get $cone_loads $key] {
      lassign $load kind load_name
      if {$kind eq "gate"} {
        lappend points [dict get $places $load_name]
      } else {
        lappend points [center [dict get $registers $load_name]]
      }
    }
  }
  return $points
}

for {set round 0} {$round < 30} {incr round} {
  set moved {}
  dict for {name gate} $gates {
    set points [pin_points $name {*}[dict get $places $name]]
    dict set moved $name [list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}] \
      [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]]
  }
  set places $moved
}

# FREE SITES
# The database is filled, so free sites are runs of abutting fill cells and
# the sites of the old cones' cells, which the sweep removes before
# legalisation. A new cell is put on the run nearest its target, preferring
# places that take at most two fill cells, and keeps a site clear of every
# conb_1, which breaks npc.2 when it abuts some cells (o21ai_0 among them).
# It also keeps a free site on each side, which is filled later, because
# new cells packed against their neighbours left the router with shorts at
# their pins that it could not clear with every other wire held.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
foreach row [$block getRows] { dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient] }
set free {}
set ties {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match sky130_fd_sc_hd__fill_* $master]} {
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax] $inst]
  } elseif {[dict exists $doomed [$inst getName]]} {
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax] ""]
  } elseif {[string match sky130_fd_sc_hd__conb_* $master]} {
    dict lappend ties [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
dict for {row_y segments} $free { dict set free $row_y [lsort -integer -index 0 $segments] }
set row_ys [lsort -integer [dict keys $free]]

# Wires held by the routing step may run on met1 over fill, where a new
# cell's pins would short them, so such sites are not used. The nets of the
# old cones' cells lose their wires and do not count.
set unwired {}
dict for {name inst} $doomed {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set unwired [[$iterm getNet] getName] 1 }
  }
}
set row_base [lindex $row_ys 0]
set met1 [[ord::get_db_tech] findLayer met1]
set met1_space [$met1 getSpacing]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set blocked {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $unwired [$net getName]]} continue
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ne "met1" && [[$via getTopLayer] getName] ne "met1"} continue
      } elseif {[[$shape getTechLayer] getName] ne "met1"} {
        continue
      }
      set row_y [expr {[$shape yMin] - ([$shape yMin] - $row_base) % $row_height}]
      for {} {$row_y < [$shape yMax]} {incr row_y $row_height} {
        dict lappend blocked $row_y [list [expr {[$shape xMin] - $met1_space}] [expr {[$shape xMax] + $met1_space}]]
      }
    }
  }
}
puts "functional_eco: [llength [concat {*}[dict values $blocked]]] met1 wire spans over rows kept clear of new cells"

proc row_runs {row_y low high} {
  global free
  set segments [dict get $free $row_y]
  set index [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $segments $low] - 1)}]
  set runs {}
  set run {}
  foreach segment [lrange $segments $index end] {
    lassign $segment left right
    if {$left > $high} break
    if {[llength $run] && $left != [lindex $run end 1]} {
      lappend runs $run
      set run {}
    }
    lappend run $segment
  }
  if {[llength $run]} { lappend runs $run }
  return $runs
}

proc site_near {x y width radius} {
  global ties row_ys site_width row_height blocked
  set candidates {}
  set first [lsearch -sorted -integer -bisect $row_ys [expr {$y - $radius - $row_height}]]
  foreach row_y [lrange $row_ys [expr {max(0, $first)}] end] {
    if {$row_y > $y + $radius} break
    foreach run [row_runs $row_y [expr {$x - $radius - $width}] [expr {$x + $radius + $width}]] {
      set start [lindex $run 0 0]
      set end [lindex $run end 1]
      if {$end - $start < $width} continue
      set spots [list [expr {$start + round(($x - $width / 2 - $start) / double($site_width)) * $site_width}]]
      foreach piece $run {
        if {[lindex $piece 2] ne ""} { lappend spots [lindex $piece 0] [expr {[lindex $piece 1] - $width}] }
      }
      foreach place [lsort -integer -unique $spots] {
        set place [expr {min(max($place, $start), $end - $width)}]
        set clear 1
        if {[dict exists $ties $row_y]} {
          foreach tie [dict get $ties $row_y] {
            if {$place < [lindex $tie 1] + $site_width && $place + $width > [lindex $tie 0] - $site_width} { set clear 0 }
          }
        }
        if {[dict exists $blocked $row_y]} {
          set cell_low [expr {$place + $site_width}]
          set cell_high [expr {$place + $width - $site_width}]
          foreach span [dict get $blocked $row_y] {
            if {[lindex $span 0] < $cell_high && [lindex $span 1] > $cell_low} { set clear 0; break }
          }
        }
        if {!$clear} continue
        set fills 0
        foreach piece $run {
          lassign $piece left right inst
          if {$inst ne "" && $left < $place + $width && $right > $place} { incr fills }
        }
        set distance [expr {abs($place + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        lappend candidates [list [expr {$fills > 2}] $distance $row_y $place]
      }
    }
  }
  foreach index {3 2 1 0} { set candidates [lsort -integer -index $index $candidates] }
  return [lindex $candidates 0]
}

# Fill cells under the new cell are removed, and what they leave on either
# side stays free for the next cells.
proc take_site {row_y place width} {
  global free
  set kept {}
  set removed {}
  foreach segment [dict get $free $row_y] {
    lassign $segment left right inst
    if {$left >= $place + $width || $right <= $place} {
      lappend kept $segment
      continue
    }
    if {$inst ne ""} { lappend removed $inst }
    if {$left < $place} { lappend kept [list $left $place ""] }
    if {$right > $place + $width} { lappend kept [list [expr {$place + $width}] $right ""] }
  }
  dict set free $row_y $kept
  return $removed
}

# NEW CELLS
# New cells and nets take the new netlist's names with the prefix eco1_, in
# the module of the registers that they feed.
proc eco_name {name} {
  set cut [string last / $name]
  db_name [string cat [string range $name 0 $cut] eco1_ [string trim [string range $name [expr {$cut + 1}] end] _]]
}

proc place_near {inst x y} {
  global fills_removed most_fills row_orients site_width
  set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
  set site ""
  for {set radius [dbu 20]} {$site eq "" && $radius <= [dbu 320]} {set radius [expr {2 * $radius}]} {
    set site [site_near $x $y $width $radius]
  }
  if {$site eq ""} { fail "no free site within 320 um of [$inst getName]" }
  lassign [lrange $site 2 3] row_y place
  set fills [take_site $row_y $place $width]
  incr place $site_width
  set most_fills [expr {max($most_fills, [llength $fills])}]
  foreach fill $fills {
    lappend fills_removed [list [$fill getName] [[$fill getMaster] getName]]
    odb::dbInst_destroy $fill
  }
  $inst setOrient [dict get $row_orients $row_y]
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
}

proc new_master {name} {
  global cones
  if {$name ni [dict get $cones masters]} { fail "$name is not used in the new netlist" }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "no master $name in the database" }
  return $master
}

set added {}
set fills_removed {}
set most_fills 0
dict for {name gate} $gates {
  set master [new_master [dict get $gate master]]
  if {[$master getHeight] != $row_height} { fail "[dict get $gate master] is not one row high" }
  set inst_name [eco_name $name]
  if {[$block findInst $inst_name] ne "NULL"} { fail "an instance $inst_name is already in the database" }
  set module [[dict get $registers [lindex [dict get $gate registers] 0]] getModule]
  set inst [odb::dbInst_create $block $master $inst_name NULL 0 $module]

  place_near $inst {*}[dict get $places $name]
  dict set added $name $inst
}
puts "functional_eco: [dict size $added] cells placed on [llength $fills_removed] fill cells, at most $most_fills under one cell"

# CONNECTIONS
# A leaf goes to the copy of its net nearest the gate's place.
set new_nets {}
dict for {key net} $cone_nets {
  set net_name [eco_name [dict get $net name]]
  if {[$block findNet $net_name] ne "NULL"} { fail "a net $net_name is already in the database" }
  set db_net [odb::dbNet_create $block $net_name]
  $db_net setSigType SIGNAL
  dict set new_nets $key $db_net
}

proc source_net {key x y} {
  global new_nets
  if {[dict exists $new_nets $key]} { return [dict get $new_nets $key] }
  lindex [nearest_copy $key $x $y] 0
}

set leaf_loads {}
dict for {name gate} $gates {
  set inst [dict get $added $name]
  lassign [center $inst] x y
  dict for {pin key} [dict get $gate outputs] { [$inst findITerm $pin] connect [dict get $new_nets $key] }
  dict for {pin key} [dict get $gate inputs] {
    set net [source_net $key $x $y]
    [$inst findITerm $pin] connect $net
    if {![dict exists $new_nets $key]} { dict incr leaf_loads [$net getName] }
  }
}
dict for {name register} [dict get $cones registers] {
  set iterm [[dict get $registers $name] findITerm [dict get $register pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net [dict get $register net] {*}[center [dict get $registers $name]]]
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL" || ($old ne "NULL" && $driver eq [net_driver $old]) ||
      ([dict exists $new_nets [dict get $register net]] && ![string match *eco1_* [$driver getName]])} {
    fail "$name is still driven by its old cone"
  }
}
puts "functional_eco: [dict size $new_nets] new nets, [dict size $leaf_loads] leaf nets with new loads"
dict for {name count} $leaf_loads { puts [format "  %-40s %2d new loads" $name $count] }

# SWEEP
# The cells that now drive nothing must be exactly those found before the
# change, or the new cone has taken a load on a doomed cell.
set dead [dead_cells $d_nets {}]
if {[lsort [dict keys $dead]] ne [lsort [dict keys $doomed]]} {
  fail "the sweep found [dict size $dead] dead cells where [dict size $doomed] were expected"
}
set removed {}
set dead_nets {}
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set dead_nets [[$iterm getNet] getName] [$iterm getNet] }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
set diodes 0
dict for {name net} $dead_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_diode $inst]} { fail "dead net $name keeps a load on [$inst getName]" }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    incr diodes
  }
  if {[llength [$net getBTerms]]} { fail "dead net $name drives a port" }
  odb::dbNet_destroy $net
}
puts "functional_eco: [dict size $dead] cells swept and $diodes antenna diodes on their nets, [dict size $dead_nets] nets removed"

# LEAF BUFFERS
# A leaf net that breaks a slew, capacitance or fanout limit with its new
# loads gets a buf_4 of its own in front of them, placed at their centre.
proc broken_limits {name} {
  sta::redirect_string_begin
  report_check_types -net [get_nets $name] -max_slew -max_capacitance -max_fanout -violators
  string match *VIOLATED* [sta::redirect_string_end]
}

estimate_parasitics -placement
set buffers {}
foreach name [lsort [dict keys $leaf_loads]] {
  if {![broken_limits $name]} continue
  set net [$block findNet $name]
  set sinks [lmap iterm [$net getITerms] {
    if {![string match *eco1_* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  set path [string range [[[lindex $sinks 0] getInst] getName] 0 [string last / [[[lindex $sinks 0] getInst] getName]]]
  set buffer_name [string cat $path eco1_buffer_ [expr {[dict size $buffers] + 1}]]
  if {[$block findInst $buffer_name] ne "NULL" || [$block findNet $buffer_name] ne "NULL"} { fail "$buffer_name is already in the database" }
  set module [[[lindex $sinks 0] getInst] getModule]
  set buffer [odb::dbInst_create $block [new_master sky130_fd_sc_hd__buf_4] $buffer_name NULL 0 $module]
  set buffered [odb::dbNet_create $block $buffer_name]
  $buffered setSigType SIGNAL
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set points [lmap iterm $sinks { center [$iterm getInst] }]
  place_near $buffer [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  dict set buffers $buffer_name $buffer
  dict set new_nets buffer:$buffer_name $buffered
  puts "functional_eco: $name buffered by $buffer_name for [llength $sinks] new loads"
}
dict for {name buffer} $buffers { dict set added $name $buffer }

# LEGALISATION
# Every cell of the start is locked, so only the new cells can move.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
set placed [dict map {name inst} $added { $inst getLocation }]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] x y orient status
  $inst setPlacementStatus $status
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "  moved: $name"
    incr moved
  }
}
if {$moved} { fail "$moved cells of the start moved" }
set shifted 0
dict for {name place} $places {
  lassign $place x y
  lassign [center [dict get $added $name]] place_x place_y
  set shifted [expr {max($shifted, abs($place_x - $x) + abs($place_y - $y))}]
}
set legalised [llength [lmap {name inst} $added { if {[$inst getLocation] eq [dict get $placed $name]} continue; set name }]]
puts [format "functional_eco: new cells at most %.1f um from their targets, %d moved by legalisation" \
  [microns $shifted] $legalised]
global_connect
dict for {name inst} $added {
  foreach pin {VPWR VGND} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isSpecial]} { fail "[$inst getName]/$pin has no supply" }
  }
}

# WIRES OF CHANGED NETS
# A net whose pins changed loses its wire, so that the routing step routes
# it again. Every other net keeps its wire.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} { dict set changed $name $net }
}

# TIMING AFTER THE CHANGE
estimate_parasitics -placement
set slacks {}
foreach corner {ss ff} {
  foreach delay {max min} {
    dict set slacks $corner $delay cone [worst_slack $endpoints $corner $delay]
    dict set slacks $corner $delay leaves [worst_slack $leaf_pins $corner $delay 1]
    foreach part {cone leaves} {
      puts [format "functional_eco: %s %s slack %s %.3f ns (start %.3f ns at %s), now at %s" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$part eq "cone" ? "through the cone" : "from the leaves"}] \
        [lindex [dict get $slacks $corner $delay $part] 0] {*}[dict get $start_slacks $corner $delay $part] \
        [lindex [dict get $slacks $corner $delay $part] 1]]
    }
    report_checks -to [get_pins [lindex [dict get $slacks $corner $delay cone] 1]] -corner $corner \
      -path_delay $delay -fields {slew cap fanout} -digits 3 >> $reports/cone_paths.rpt
    if {[lindex [dict get $slacks $corner $delay cone] 0] < 0} { fail "a path through the cone fails at $corner" }
  }
}

# ELECTRICAL CHECKS
set violations 0
set worst_slew 0.0
set largest_fanout 0
dict for {name net} $changed {
  set sta_net [get_nets $name]
  report_check_types -net $sta_net -max_slew -max_capacitance -max_fanout -verbose >> $reports/changed_nets.rpt
  if {[broken_limits $name]} {
    puts "functional_eco: limit broken on $name"
    incr violations
  }
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin slew_max] > $worst_slew} {
      set worst_slew [get_property $pin slew_max]
      set slew_pin [get_full_name $pin]
    }
  }
  set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$fanout > $largest_fanout} {
    set largest_fanout $fanout
    set fanout_net $name
  }
}
puts [format "functional_eco: %d changed nets, worst slew %.3f ns at %s, largest fanout %d on %s, %d with a broken limit" \
  [dict size $changed] $worst_slew $slew_pin $largest_fanout $fanout_net $violations]
if {$violations} { fail "$violations changed nets break a slew, capacitance or fanout limit" }

# RELEASED WIRES
set unrouted 0
set handle [open $reports/changed_nets.txt w]
dict for {name net} $changed {
  puts $handle $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
close $handle
puts "functional_eco: [dict size $changed] nets changed, $unrouted of them lost their wire"

# OUTPUTS
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
write_db $::env(OUT_DB)
write_verilog -remove_cells $fill_masters $reports/eco_netlist.v
set handle [open $reports/added_cells.txt w]
dict for {name inst} $added {
  puts $handle [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {microns $value}] [$inst getOrient]]
}
close $handle
set handle [open $reports/removed_cells.txt w]
foreach cell [concat $removed $fills_removed] { puts $handle [join $cell " "] }
close $handle

foreach delay {max min} {
  set worst($delay) [lindex [lsort -real -index 0 [lmap corner {ss ff} {
    list [lindex [dict get $slacks $corner $delay cone] 0] $corner
  }]] 0]
}
puts "functional_eco: cells added [dict size $added] ([dict size $gates] cone gates, [dict size $buffers] leaf buffers)"
puts "functional_eco: cells removed [llength $removed] ([dict size $dead] logic, $diodes diodes) and fill cells removed [llength $fills_removed]"
puts "functional_eco: nets changed [dict size $changed] (new [dict size $new_nets]), nets removed [dict size $dead_nets]"
puts [format "functional_eco: worst slack through the cone %.3f ns setup at %s, %.3f ns hold at %s" {*}$worst(max) \
  {*}$worst(min)]
puts "functional_eco: cells moved $moved"
