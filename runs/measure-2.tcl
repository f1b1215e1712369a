set build $::env(BUILD_DIR)
set out $::env(OUT_DIR)
set here [file dirname [file normalize [info script]]]
file mkdir $out

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Interface of a signal port, as the integration notes group them.
proc interface {port} {
  switch -glob $port {
    *_clk { return "" }
    *_rst_n { return reset }
    sym_* { return symbol }
    msg_* { return message }
    ctl_* { return control }
    scan_in* - scan_out* { return scan }
  }
  return ""
}

if {[info exists ::env(MODE)]} {
  # FLAT SESSION
  # The final database at one corner with that corner's SPEF and the mode's
  # SDC as signed off: driving cell, load, derates and uncertainty, and the
  # budgets at the registers that at_mean_arrival chooses on the built tree.
  # The SPEF is read before the SDC, so that at_mean_arrival chooses on the
  # extracted tree, and again after it, because a set_load read after the
  # SPEF is timed wrongly until then.
  set mode $::env(MODE)
  set corner $::env(CORNER)
  read_db $build/ndec/final/ndec.odb
  define_corners $corner
  read_liberty -corner $corner $build/kit/lib/sky130_fd_sc_hd__$corner.lib
  set short [string range $corner 0 1]
  if {$short eq "tt"} {
    set srams [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
  } else {
    set srams [glob $build/kit/sram/*_$short.lib]
  }
  foreach lib [lsort $srams] { read_liberty -corner $corner $lib }
  read_spef -corner $corner $build/ndec/final/ndec_$corner.spef
  set ::clock_tree_built 1
  read_sdc $here/../constraints/ndec_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner $corner $build/ndec/final/ndec_$corner.spef
  write_sdc $out/effective_${mode}_$corner.sdc

  proc worst_slack {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return "-" }
    format %.4f [get_property [lindex $paths 0] slack]
  }

  # PORT SLACKS
  # One line a signal port: name, direction, worst setup and hold slack, "-"
  # where the mode leaves a check untimed.
  set handle [open $out/ports_${mode}_$corner.txt w]
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {[interface $port] eq ""} continue
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      puts $handle "$port in [worst_slack -from $object -path_delay max] [worst_slack -from $object -path_delay min]"
    } else {
      puts $handle "$port out [worst_slack -to $object -path_delay max] [worst_slack -to $object -path_delay min]"
    }
  }
  close $handle

  # Register that each clock's budgets count from, and the clock's mean arrival
  foreach clock {core_clk ctl_clk sym_clk} {
    set line [lsearch -inline -regexp [split [read_text $out/effective_${mode}_$corner.sdc] "\n"] \
      "set_input_delay .*-clock \\\[get_clocks \\{$clock\\}\\\] .*-reference_pin"]
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      puts "measure: $mode $corner $clock has no reference pin"
      continue
    }
    puts [format "measure: %s %s %s budgets from %s, late arrival %.4f ns, mean %.4f ns" \
      $mode $corner $clock $pin [get_property [get_pins $pin] arrival_max_rise] [mean_clock_arrival $clock]]
  }
  puts [format "measure: %s %s worst setup %.4f hold %.4f ns" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit
}

# ABSTRACT
# Signal pins with their centres, supply straps, antenna areas and
# obstructions, as the LEF gives them.
set pins {}
set straps {VPWR {} VGND {}}
set antenna {}
set obstructions {}
set section ""
foreach line [split [read_text $build/ndec/views/ndec.lef] "\n"] {
  regexp {^  SIZE ([0-9.]+) BY ([0-9.]+) ;} $line -> width height
  if {[regexp {^  PIN (\S+)$} $line -> section]} continue
  if {[regexp {^  OBS} $line]} { set section OBS }
  if {[regexp {^  END} $line]} { set section "" }
  regexp {LAYER (\S+) ;} $line -> layer
  if {[regexp {ANTENNA(GATE|DIFF)AREA} $line -> kind]} { dict incr antenna $kind }
  if {$section eq "" || ![regexp {RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1]} continue
  if {$section eq "OBS"} {
    dict incr obstructions $layer
  } elseif {$section in {VPWR VGND}} {
    dict lappend straps $section [list $x0 $y0 $x1 $y1]
  } else {
    set side [expr {$x0 == 0 ? "west" : ($x1 == $width ? "east" : "inside")}]
    set shape [format "%s %.2f x %.2f" $layer [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    lappend pins [list $section $side [expr {($y0 + $y1) / 2}] $shape]
  }
}
set pins [lsort -index 1 -decreasing [lsort -real -decreasing -index 2 $pins]]
set handle [open $out/pins.txt w]
foreach pin $pins { puts $handle [format "%-16s %-5s %9.2f  %s" {*}$pin] }
close $handle
puts "abstract: outline $width x $height um, [llength $pins] signal pins"
puts "abstract: antenna areas on [dict get $antenna GATE] pins (gate) and [dict get $antenna DIFF] pins (diffusion)"
puts "abstract: obstruction rectangles by layer: $obstructions"

# Each run of one bus, or of single pins, on one edge as one line.
set previous ""
set run {}
foreach pin [concat $pins [list {"" "" 0 ""}]] {
  lassign $pin name side
  set bus [regsub {\[\d+\]$} $name ""]
  set key [expr {$bus eq $name ? "single $side" : "$bus $side"}]
  if {$key ne $previous && [llength $run]} {
    set names [lmap item $run { lindex $item 0 }]
    if {![string match single* $previous]} { set names [list "[lindex $names 0] to [lindex $names end]"] }
    puts [format "pins: %-5s %s at %s" [lindex $run 0 1] [join $names ", "] \
      [join [lmap item $run { format %.2f [lindex $item 2] }] ", "]]
    set run {}
  }
  set previous $key
  lappend run $pin
}

# Pin centres on the met3 tracks (0.34 um plus a multiple of 0.68 um), and
# the spacing of neighbours on each edge.
set off_track [lmap pin $pins {
  set steps [expr {([lindex $pin 2] - 0.34) / 0.68}]
  if {abs($steps - round($steps)) < 1e-6} continue
  lindex $pin 0
}]
puts "pins: [llength $off_track] centres off the met3 tracks {$off_track}"
foreach side {west east} {
  set ys [lmap pin $pins { if {[lindex $pin 1] ne $side} continue; lindex $pin 2 }]
  set gaps [lmap upper [lrange $ys 0 end-1] lower [lrange $ys 1 end] { format %.2f [expr {$upper - $lower}] }]
  set counts {}
  foreach gap $gaps { dict incr counts $gap }
  puts "pins: $side edge, [llength $ys] pins, from [lindex $ys 0] to [lindex $ys end] um,\
    sizes [lsort -unique [lmap pin $pins { if {[lindex $pin 1] ne $side} continue; lindex $pin 3 }]]"
  puts "pins: $side edge, gaps to the next pin (um, count): [lsort -real -stride 2 -index 0 $counts]"
}

# SUPPLY STRAPS
foreach net {VPWR VGND} {
  set centres {}
  set spans {}
  foreach rect [dict get $straps $net] {
    lassign $rect x0 y0 x1 y1
    lappend centres [expr {($y0 + $y1) / 2}]
    lappend spans "$x0 to $x1, [format %.2f [expr {$y1 - $y0}]] high"
  }
  set centres [lsort -real $centres]
  set first [lindex $centres 0]
  set misplaced [lmap y $centres {
    set steps [expr {($y - $first) / 27.2}]
    if {abs($steps - round($steps)) < 1e-6} continue
    set y
  }]
  puts [format "supply: %s %d met5 straps centred at %.2f + 27.2 k um up to %.2f, %d off that pitch, x %s" \
    $net [llength $centres] $first [lindex $centres end] [llength $misplaced] [lsort -unique $spans]]
}

# INSERTION DELAYS
# The models' minimum and maximum clock tree paths, rising and falling, for
# each clock, from every model in MODELS_DIR (the build's views without it).
set models $build/ndec/views
if {[info exists ::env(MODELS_DIR)]} { set models $::env(MODELS_DIR) }
foreach library [lsort [glob $models/ndec_*_*.lib]] {
  regexp {ndec_(\w+?)_(\w+)\.lib$} [file tail $library] -> mode corner
  set figures {}
  set pin ""
  set type ""
  set edge ""
  foreach line [split [read_text $library] "\n"] {
    regexp {^\s*pin\("(\w+)"\)} $line -> pin
    regexp {^\s*timing_type : (\w+)_clock_tree_path;} $line -> type
    regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge
    if {$pin in {core_clk ctl_clk sym_clk} && $type ne "" && $edge ne ""
        && [regexp {^\s*values\("([0-9.]+)"\);} $line -> value]} {
      dict set figures $pin $type $edge $value
      set edge ""
    }
    if {[regexp {^\s*timing\(\)} $line]} { set type "" }
  }
  dict for {clock delays} $figures {
    puts [format "insertion: %-5s %s %-8s rise %.3f to %.3f, fall %.3f to %.3f ns" $mode $corner $clock \
      [dict get $delays min rise] [dict get $delays max rise] [dict get $delays min fall] [dict get $delays max fall]]
  }
}

# PORT MARGINS
# One flat session for each mode and corner, one at a time. SESSIONS=0
# summarises the tables of an earlier run in OUT_DIR instead.
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set sessions [expr {[info exists ::env(SESSIONS)] ? $::env(SESSIONS) : 1}]
foreach mode {func shift} {
  foreach corner $corners {
    if {!$sessions} continue
    set start [clock seconds]
    exec env MODE=$mode CORNER=$corner openroad -no_init -no_splash -threads 3 -exit [info script] \
      >& $out/session_${mode}_$corner.log
    foreach line [split [read_text $out/session_${mode}_$corner.log] "\n"] {
      if {[string match "measure:*" $line]} { puts $line }
    }
    puts "measure: $mode $corner took [expr {[clock seconds] - $start}] s"
  }
}

# The worst setup and hold slack of each interface and direction, with its port.
proc worst {pairs} {
  if {![llength $pairs]} { return "untimed" }
  lassign [lindex [lsort -real -index 1 $pairs] 0] port slack
  format "%.3f (%s)" $slack $port
}

foreach mode {func shift} {
  foreach corner $corners {
    set groups {}
    set untimed {}
    foreach line [split [string trim [read_text $out/ports_${mode}_$corner.txt]] "\n"] {
      lassign $line port direction setup hold
      dict set holds_of $mode $corner $port $hold
      if {$setup eq "-" && $hold eq "-"} {
        lappend untimed $port
        continue
      }
      set key "[interface $port] $direction"
      dict lappend groups $key [list $port]
      if {$setup ne "-"} { dict lappend setups $key [list $port $setup] }
      if {$hold ne "-"} { dict lappend holds $key [list $port $hold] }
    }
    foreach key [lsort [dict keys $groups]] {
      set setup_pairs [expr {[dict exists $setups $key] ? [dict get $setups $key] : {}}]
      set hold_pairs [expr {[dict exists $holds $key] ? [dict get $holds $key] : {}}]
      puts [format "margins: %-5s %s %-12s %3d ports, setup %s, hold %s" $mode $corner $key \
        [llength [dict get $groups $key]] [worst $setup_pairs] [worst $hold_pairs]]
    }
    unset -nocomplain setups holds
    puts "margins: $mode $corner untimed: $untimed"
  }
}

# Shift-mode hold against the functional mode's, port by port.
foreach corner $corners {
  set lower {}
  dict for {port hold} [dict get $holds_of shift $corner] {
    set functional [dict get $holds_of func $corner $port]
    if {$hold ne "-" && $functional ne "-" && $hold < $functional} { lappend lower $port }
  }
  set equal [llength [lmap {port hold} [dict get $holds_of shift $corner] {
    if {$hold eq "-" || $hold != [dict get $holds_of func $corner $port]} continue
    set port
  }]]
  puts "margins: shift $corner hold equal to func at $equal ports, lower at [llength $lower] {$lower}"
}
