read_db $::env(IN_DB)
read_liberty $::env(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(KIT_DIR)/sram/*_ss.lib]] { read_liberty $lib }
read_sdc constraints/ndec_func.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

set block [ord::get_db_block]
set inst [$block findInst [file dirname $::env(CLOCK_PIN)]]
if {$inst eq "NULL"} { error "no instance [file dirname $::env(CLOCK_PIN)] in $::env(IN_DB)" }
set clock_pin [$inst findITerm [file tail $::env(CLOCK_PIN)]]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
lassign [$inst getLocation] x y
set low 3.52
set high 3.58

# Latency from the pin at ss, measured as scripts/check_clock measures it
# without extracted parasitics.
proc latency {} {
  estimate_parasitics -placement
  set pin [get_pins $::env(CLOCK_PIN)]
  set clock [lindex [get_property $pin clocks] 0]
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set port_arrival ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    if {$port_arrival eq "" || $arrival < $port_arrival} { set port_arrival $arrival }
  }
  expr {[get_property $pin arrival_max_rise] - $port_arrival}
}

# CHAIN
# clkbuf_1 stages on the instance are added in front of the pin until one
# more would pass the window. The first stage's delay sizes the next batch.
proc add_stage {} {
  global block master clock_pin x y count
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set buffer [odb::dbInst_create $block $master clock_late_$count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block clock_late_net_$count]
  [$buffer findITerm X] connect $output
  $clock_pin connect $output
  incr count
  return $buffer
}

set start [latency]
set clock [get_name [lindex [get_property [get_pins $::env(CLOCK_PIN)] clocks] 0]]
puts [format "clock_late: %s on %s at %.3f ns from the pin" $::env(CLOCK_PIN) $clock $start]
if {$start >= $low} { error "$::env(CLOCK_PIN) is already at $start ns, pick an earlier sink" }
set found $start
set count 0
set batch 1
while {$found < $low} {
  set before $found
  for {set i 0} {$i < $batch} {incr i} { set buffer [add_stage] }
  set found [latency]
  if {$found > $high} {
    if {$batch > 1} { error "a batch of $batch stages passed $high ns" }
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $clock_pin connect $input
    incr count -1
    set found $before
    break
  }
  set last $buffer
  set step [expr {($found - $start) / $count}]
  set batch [expr {max(1, int(($low - $found) / $step) - 1)}]
}
if {!$count} { error "one clkbuf_1 takes $::env(CLOCK_PIN) past $high ns, pick an earlier sink" }

# DISTANCE
# The last stage is moved away from the pin, towards the die's centre, until
# its two wires bring the pin into the window.
if {$found < $low} {
  set die [$block getDieArea]
  set direction [expr {$x < ([$die xMin] + [$die xMax]) / 2 ? 1 : -1}]
  set micron [$block getDbUnitsPerMicron]
  set near 0.0
  set far 100.0
  while 1 {
    $last setLocation [expr {$x + $direction * round($far * $micron)}] $y
    set found [latency]
    if {$found >= $low} break
    set near $far
    set far [expr {2 * $far}]
    if {$far > 1000} { error "no distance brings $::env(CLOCK_PIN) to $low ns" }
  }
  while {$found < $low || $found > $high} {
    set middle [expr {($near + $far) / 2}]
    $last setLocation [expr {$x + $direction * round($middle * $micron)}] $y
    set found [latency]
    if {$found < $low} { set near $middle } elseif {$found > $high} { set far $middle }
    if {$far - $near < 0.5} { error "no distance brings $::env(CLOCK_PIN) into $low to $high ns" }
  }
}
puts [format "clock_late: %s on %s at %.3f ns from the pin through %d clkbuf_1" $::env(CLOCK_PIN) $clock $found \
  $count]

write_db $::env(OUT_DB)
