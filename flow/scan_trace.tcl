# SCAN TRACING
# Shared by the stitching and by the target check.

# Buffers, delay cells and inverters that a tree or repair may add.
set ::buffer_masters {__(clk)?(buf|inv)_|__clkdlybuf4s[0-9]+_|__dlygate4sd[0-9]_|__dlymetal6s[0-9]s_}

# Clock port that reaches a pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[regexp {__(s?dlclkp)_} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp $::buffer_masters $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  regexp {__sdf[rsx]tp_} [[$inst getMaster] getName]
}

# A synchronizer's first stage takes its D from a port, from a flop of
# another domain, or from a gate fed only by ports.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} continue
    set driver [$other getInst]
    if {[is_scan_flop $driver]} {
      return [expr {[clock_port [$driver findITerm CLK]] ne $domain}]
    }
    set from_ports 1
    foreach input [$driver getITerms] {
      if {![$input isInputSignal]} continue
      if {[$input getNet] eq "NULL" || ![llength [[$input getNet] getBTerms]]} { set from_ports 0 }
    }
    return $from_ports
  }
  return 0
}

# Buffers that repair put on a net, followed to their loads.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::buffer_masters $master] && ![regexp {inv_} $master]} {
      set loads [concat $loads [net_loads [[$inst findITerm X] getNet]]]
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] { lappend loads $bterm }
  return $loads
}

# Flops of chain i in order from scan_in[i] to scan_out[i]; empty if broken.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set chain {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    foreach load [net_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} { return $chain }
        continue
      }
      if {[[$load getMTerm] getName] eq "SCD"} {
        if {$next ne ""} { return {} }
        set next [$load getInst]
      }
    }
    if {$next eq ""} { return {} }
    lappend chain $next
    set net [[$next findITerm Q] getNet]
  }
  return {}
}
