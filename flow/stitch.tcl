# SCAN CHAINS
# Chains never cross a clock domain, because no lockup latch is available:
# SCAN_CORE_CHAINS chains on core_clk, then one on ctl_clk and one on sym_clk,
# in that order on scan_in and scan_out. Each domain's flops are ordered along
# a serpentine through placement bands and cut into chains of equal length.
set block [ord::get_db_block]
set chain_clocks {}
for {set i 0} {$i < $::env(SCAN_CORE_CHAINS)} {incr i} { lappend chain_clocks core_clk }
lappend chain_clocks ctl_clk sym_clk

source flow/scan_trace.tcl

set domains {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} { error "scan flop [$inst getName] is on no chain's clock ($clock)" }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $x $y $inst]
}

proc has_reset {inst} {
  expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}

# Serpentine through horizontal bands of about 200 um.
set core [$block getCoreArea]
set band [dbu 200]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set order {}
  foreach flop [dict get $domains $clock] {
    lassign $flop x y inst
    set row [expr {($y - [$core yMin]) / $band}]
    lappend order [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $order]] {lindex $flop 2}]
  set total [llength $order]

  # Each chain's last place goes to the nearest flop in the order that has a
  # reset and is not a synchronizer's first stage. A chain that ends on a
  # first stage fails the crossing check, and one that ends on a flop without
  # reset leaves scan_out unknown after reset in functional mode.
  set ends {}
  for {set i 0} {$i < $count} {incr i} { lappend ends [expr {($i + 1) * $total / $count - 1}] }
  foreach end $ends {
    for {set step 0} {$step < $total} {incr step} {
      set found ""
      foreach other [list [expr {$end - $step}] [expr {$end + $step}]] {
        if {$other < 0 || $other >= $total || ($step && $other in $ends)} continue
        set inst [lindex $order $other]
        if {[has_reset $inst] && ![first_stage $inst $clock]} { set found $other; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { error "no $clock flop with a reset may end a chain" }
    set order [lreplace [lreplace $order $found $found [lindex $order $end]] $end $end [lindex $order $found]]
  }

  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    dict lappend chains $clock [lrange $order $first $last]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

set used {}
set index 0
foreach clock $chain_clocks {
  set chain [lindex [dict get $chains $clock] [llength [lsearch -all [lrange $chain_clocks 0 [expr {$index - 1}]] $clock]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # scan_out is tied low through a buffer in the netlist. The buffer now
  # takes the chain's last Q and the tie goes once nothing else uses it.
  set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $port_net]
  set buffer [$driver getInst]
  if {![regexp {__buf_} [[$buffer getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [[$buffer getMaster] getName], not a buffer"
  }
  set input [$buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {![llength [lmap t [$tie_net getITerms] {expr {[$t isInputSignal] ? $t : [continue]}}]] &&
      ![llength [$tie_net getBTerms]]} {
    set tie [[driver_of $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  puts [format "scan chain %d: %s, %d flops" $index $clock [llength $chain]]
  incr index
}
