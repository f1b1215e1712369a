set max_latency 3.5
set max_skew 0.6
set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "check_clock: FAIL $::env(MODE) $::env(CORNER) $message"
}

foreach path [list $::env(DB) $::env(SDC)] {
  if {![file exists $path]} {
    puts "check_clock: FAIL, no file $path"
    exit 1
  }
}

# VIEWS
# At tt the SRAMs take the kit's own typical view. At ss and ff they take
# the flow's copies of that view.
read_db $::env(DB)
read_liberty $::env(KIT_DIR)/lib/sky130_fd_sc_hd__$corner.lib
set short [lindex [split $corner _] 0]
if {$short eq "tt"} {
  set srams [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
} else {
  set srams [glob $::env(KIT_DIR)/sram/*_$short.lib]
}
foreach lib [lsort $srams] { read_liberty $lib }

# CONSTRAINTS
# Clock-path slew limits are recorded as the SDC sets them.
set clock_slew_limits {}
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set objects [lindex $args end]
    set value [lindex [lsearch -inline -all -not -regexp [lrange $args 0 end-1] {^-}] 0]
    foreach clock [get_clocks -quiet $objects] {
      dict set ::clock_slew_limits [get_name $clock] $value
    }
  }
  ::sdc_set_max_transition {*}$args
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "check_clock: FAIL, no file $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

# LATENCY AND SKEW
# Latency is counted from the clock pin: the late arrival of the rising edge
# at each flop and macro clock pin, less the late rising arrival at the
# clock's port. The port's edge has the slew of the SDC's driving cell.
# OpenSTA puts the driving cell's delay on the arc from the port to the pins
# it drives, so the port's arrival is read at those pins, as the path report
# prints it at the port.
set sinks_of {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  foreach clock [get_property $pin clocks] { dict lappend sinks_of [get_name $clock] $pin }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [expr {[dict exists $sinks_of $name] ? [dict get $sinks_of $name] : {}}]
  if {![llength $sinks]} {
    fail "$name reaches no flop or macro"
    continue
  }

  # PORT
  set port [lindex [get_property $clock sources] 0]
  set port_slew [get_property $port slew_max_rise]
  if {$port_slew eq "" || $port_slew <= 0} {
    fail "$name port [get_full_name $port] has an ideal edge, the SDC gives it no driving cell"
    continue
  }
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set port_arrival ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set arrival [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    if {$port_arrival eq "" || $arrival < $port_arrival} { set port_arrival $arrival }
  }
  if {$port_arrival eq ""} {
    fail "$name has no arrival behind its port [get_full_name $port]"
    continue
  }

  set latest ""
  set earliest ""
  set late {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "$name has no arrival at [get_full_name $pin]"
      continue
    }
    set latency [expr {$arrival - $port_arrival}]
    if {$latest eq "" || $latency > [lindex $latest 0]} { set latest [list $latency [get_full_name $pin]] }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
    if {$latency > $max_latency} { lappend late [list $latency [get_full_name $pin]] }
  }
  if {$latest eq ""} continue
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

  # Every late sink goes to the table, the worst five to the log.
  set late [lsort -real -decreasing -index 0 $late]
  foreach sink $late {
    puts [format "check_clock: LATE %s %s %s %.3f %s" $mode $corner $name {*}$sink]
  }
  foreach sink [lrange $late 0 4] {
    fail [format "%s latency %.3f ns at %s, over %.1f ns" $name {*}$sink $max_latency]
  }
  if {[llength $late] > 5} { fail "$name latency over $max_latency ns at [expr {[llength $late] - 5}] more sinks" }
  if {$skew > $max_skew} {
    fail [format "%s skew %.3f ns from %s to %s, over %.1f ns" $name $skew [lindex $earliest 1] \
      [lindex $latest 1] $max_skew]
  }

  # CLOCK TREE SLEW
  # Every pin from the port down to the sinks, through buffers, inverters and
  # clock gates, when the SDC limits clock-path slew.
  set worst_slew ""
  set limit [expr {[dict exists $clock_slew_limits $name] ? [dict get $clock_slew_limits $name] : ""}]
  if {$limit ne ""} {
    set nets [list $port_net]
    set visited {}
    set over {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $visited [$net getName]]} continue
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [$iterm getName /]]
        if {$pin eq ""} {
          fail "$name tree pin [$iterm getName /] is not found in the timer"
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst_slew eq "" || $slew > [lindex $worst_slew 0]} { set worst_slew [list $slew [get_full_name $pin]] }
        if {$slew > $limit} { lappend over [list $slew [get_full_name $pin]] }
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {__s?dlclkp_} [$master getName]] && ([$master isSequential] || [$master isBlock])} continue
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    foreach pin [lrange [lsort -real -decreasing -index 0 $over] 0 4] {
      fail [format "%s slew %.3f ns at %s, over %.3f ns" $name {*}$pin $limit]
    }
    if {[llength $over] > 5} { fail "$name slew over its limit at [expr {[llength $over] - 5}] more pins" }
  }
  set slew_figure -
  if {$worst_slew ne ""} { set slew_figure [format %.3f [lindex $worst_slew 0]] }

  puts [format "check_clock: ROW %s %s %s %s %d %.3f %.3f %.3f %.3f %.3f %s %s" $mode $corner $name $parasitics \
    [llength $sinks] $port_slew $port_arrival [lindex $earliest 0] [lindex $latest 0] $skew $slew_figure \
    [expr {$limit eq "" ? "-" : $limit}]]
}

exit [expr {$failures ? 1 : 0}]
