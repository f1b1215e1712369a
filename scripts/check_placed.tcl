source flow/setup.tcl
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_placed: FAIL $message"
}

if {![file exists $::env(DB)]} {
  puts "check_placed: FAIL, no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
apply_design_settings
set block [ord::get_db_block]
set scratch [file dirname $::env(REPORT)]
file mkdir $scratch

# CONSTRAINTS THAT MATCH NOTHING
# Every object query of the SDC is watched while it is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::watched_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
if {[catch {read_sdc $::env(SDC)} message]} { fail "$::env(SDC) does not read: $message" }
foreach query $unmatched { fail "$::env(SDC): $query matches nothing" }

# UNCONSTRAINED ENDPOINTS
# OpenSTA also lists endpoints that only a set_max_delay from an unclocked
# input bounds (the reset synchronizers' first stages); such a bound counts.
check_setup -verbose -unconstrained_endpoints -no_clock > $scratch/check_setup.txt
set handle [open $scratch/check_setup.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set unconstrained {}
foreach line $lines {
  if {![string match "  *" $line]} continue
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq "" || ![llength [find_timing_paths -path_delay max -to $pin]]} { lappend unconstrained [string trim $line] }
}
foreach line $lines {
  if {[string match "Warning:*" $line] && ![string match "*unconstrained endpoint*" $line]} { fail "check_setup: $line" }
}
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 2]"
}

# MACROS
# Inside the core, on the manufacturing grid, fixed, in an orientation that
# keeps the supply stripes upright, and overlapping no other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} { fail "macro $name is outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is [$inst getOrient]" }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
        [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} { fail "macro $name overlaps $other" }
  }
  lappend boxes $name $box
}
if {![llength $boxes]} { fail "no macro in the database" }

# SUPPLIES
# Every supply pin of every instance is on its net, and each net's grid
# reaches every pin from the block's pins.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 5} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$open > 5} { fail "$open supply pins are not on their nets in all" }
# Before legalization cells sit off the rails, so the grid alone is judged here.
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $scratch/$net.rpt} message]} {
    fail "check_power_grid -net $net: $message"
  }
}

set handle [open $::env(REPORT) w]
puts $handle [expr {[llength $failures] ? [join $failures "\n"] : "PASS"}]
close $handle
if {[llength $failures]} {
  puts "check_placed: FAIL ([llength $failures] faults) with $::env(SDC)"
  exit 1
}
puts "check_placed: PASS with $::env(SDC)"
