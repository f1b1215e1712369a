# Each view is written in a session of its own, chosen by VIEW: the abstract,
# the netlists, or the timing model of one mode and corner. A timing model
# written with several corners loaded takes the slow clock-to-output at every
# corner.
set final $::env(FINAL_DIR)
set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
file mkdir $views $work
read_db $final/ndec.odb
set block [ord::get_db_block]

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Signal ports of the database, in name order.
proc signal_ports {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
  }
  lsort $names
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# The text from the first match of start to the next match of end after it.
proc section {text start end} {
  set first [string first $start $text]
  if {$first < 0} { return "" }
  set last [string first $end $text [expr {$first + [string length $start]}]]
  if {$last < 0} { return "" }
  string range $text $first [expr {$last - 1}]
}

# The worst path from one edge of an input port to one edge of a clock, as
# its slack in ns and, where a delay bound ends it, the constraint that a
# check arc at the port must carry so that a top timing the same bound sees
# the same slack: the delay from the port to the endpoint and the endpoint's
# own setup time. Every bound of the SDC ignores clock latency (checked where
# the SDC is read), so neither side counts the clock tree.
proc check_path {port data clock edge delay} {
  set paths [find_timing_paths -${data}_from [get_ports $port] -${edge}_to [get_clocks $clock] -path_delay $delay]
  if {![llength $paths]} { error "views: no $delay path from $port ($data) to $clock ($edge)" }
  set end [lindex $paths 0]
  set slack [sta::time_sta_ui [$end slack]]
  if {![$end is_path_delay]} { return [list $slack ""] }
  set start [sta::time_sta_ui [[[$end path] start_path] arrival]]
  set inside [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
  list $slack [expr {$inside + [sta::time_sta_ui [$end margin]]}]
}

# A view whose pins differ from the database's ports stops the run.
proc compare_pins {view found} {
  set expected [signal_ports]
  set found [lsort -unique [lmap name $found { if {$name in {VPWR VGND}} continue; set name }]]
  set missing [lmap name $expected { if {$name in $found} continue; set name }]
  set extra [lmap name $found { if {$name in $expected} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    error "views: $view differs from the netlist's ports: missing {$missing}, extra {$extra}"
  }
  puts "views: $view has the [llength $expected] signal ports of the netlist"
}

# The outline less the openings, as rectangles. It is cut into vertical slabs
# at the openings' edges, and each slab keeps the spans that no opening crosses.
proc cover {outline holes} {
  lassign $outline left bottom right top
  set xs [list $left $right]
  foreach hole $holes { lappend xs [lindex $hole 0] [lindex $hole 2] }
  set xs [lsort -real -unique $xs]
  set rects {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 < $x1 && $hx1 > $x0} { lappend spans [list $hy0 $hy1] }
    }
    set y $bottom
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} { lappend rects [list $x0 $y $x1 $y0] }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $top} { lappend rects [list $x0 $y $x1 $top] }
  }
  return $rects
}

# Kit views of one corner. The SRAMs have one typical view. At ss and ff the
# flow's run-time copy stands in, at tt the kit's own.
proc read_corner {corner} {
  read_liberty -corner $corner $::env(KIT_DIR)/lib/sky130_fd_sc_hd__$corner.lib
  if {[string range $corner 0 1] eq "tt"} {
    set srams [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
  } else {
    set srams [glob $::env(KIT_DIR)/sram/*_[string range $corner 0 1].lib]
  }
  foreach lib [lsort $srams] { read_liberty -corner $corner $lib }
}

switch $::env(VIEW) {
  abstract {
    # ANTENNA AREAS OF THE KIT'S PINS
    # The abstract carries, for each signal pin, the gate and diffusion area
    # that the block joins to it, so that the top's antenna check sees them.
    set antenna {}
    foreach lef [concat [list $::env(CELL_LEF)] [lsort [glob $::env(KIT_DIR)/sram/*.lef]]] {
      set master ""
      set pin ""
      foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
        if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
          dict set antenna $master $pin $kind $area
        }
      }
    }

    set areas {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set gate 0.0
      set diff 0.0
      foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[dict exists $antenna $master $pin GATE]} { set gate [expr {$gate + [dict get $antenna $master $pin GATE]}] }
        if {[dict exists $antenna $master $pin DIFF]} { set diff [expr {$diff + [dict get $antenna $master $pin DIFF]}] }
      }
      dict set areas [$bterm getName] [list $gate $diff]
    }

    # OBSTRUCTIONS
    # li1 to met4 are covered over the whole outline, so the top routes only
    # met5 over the block. On a pin's own layer the cover leaves the pin and
    # one routing pitch around it open, so that the top's wire can reach it.
    set die [$block getDieArea]
    set outline [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    set openings {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set clearance [microns [$layer getPitch]]
          lassign $outline left bottom right top
          dict lappend openings [$layer getName] [list \
            [expr {max($left, [microns [$box xMin]] - $clearance)}] \
            [expr {max($bottom, [microns [$box yMin]] - $clearance)}] \
            [expr {min($right, [microns [$box xMax]] + $clearance)}] \
            [expr {min($top, [microns [$box yMax]] + $clearance)}]]
        }
      }
    }

    set obstruction "  OBS\n"
    foreach layer {li1 met1 met2 met3 met4} {
      set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
      append obstruction "    LAYER $layer ;\n"
      foreach rect [cover $outline $holes] {
        append obstruction "      RECT [join [lmap value $rect { format %.3f $value }] " "] ;\n"
      }
    }
    append obstruction "  END\n"

    # ABSTRACT
    # OpenROAD writes the outline, the signal pins and the met5 supply pins.
    # Its obstructions are replaced, and each signal pin gets its antenna areas.
    write_abstract_lef -bloat_occupied_layers $work/ndec_openroad.lef
    set text [read_text $work/ndec_openroad.lef]
    if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
      error "views: no obstruction section in OpenROAD's abstract"
    }
    set lines {}
    set pin ""
    foreach line [split $text "\n"] {
      regexp {^  PIN (\S+)} $line -> pin
      lappend lines $line
      if {[regexp {^\s+USE SIGNAL ;} $line] && [dict exists $areas $pin]} {
        lassign [dict get $areas $pin] gate diff
        if {$gate > 0} { lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate] }
        if {$diff > 0} { lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff] }
      }
    }
    set text "# ndec abstract, generated by flow/views.tcl with OpenROAD write_abstract_lef\n[join $lines "\n"]"
    write_text $views/ndec.lef $text

    set pins [regexp -all -inline -line {^  PIN (\S+)$} $text]
    compare_pins $views/ndec.lef [lmap {match pin} $pins { set pin }]
    foreach {supply use} {VPWR POWER VGND GROUND} {
      set pin [section $text "\n  PIN $supply\n" "\n  END $supply\n"]
      set straps [regexp -all {\mRECT\M} $pin]
      if {![string match "*USE $use ;*" $pin] || ![string match "*LAYER met5 ;*" $pin] || !$straps} {
        error "views: $supply has no met5 $use pin in the abstract"
      }
      puts "views: $supply has $straps met5 straps"
    }
    puts "views: abstract [join [lrange $outline 2 3] " x "] um, [llength [dict get $openings met3]] pin openings on met3"
  }

  netlists {
    # NETLISTS
    # The logical netlist leaves out every cell without a function. The
    # physical one keeps them all, with supplies, for the top's LVS.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap|diode)_} [$master getName]]} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical $views/ndec.v
    write_verilog -include_pwr_gnd $views/ndec_physical.v
    puts "views: netlists without and with [llength $physical] physical cell masters"
  }

  model {
    set corner $::env(CORNER)
    set checks derated
    if {[info exists ::env(MODEL_CHECKS)]} { set checks $::env(MODEL_CHECKS) }
    if {$checks ni {plain derated}} { error "views: MODEL_CHECKS is $checks, not plain or derated" }
    define_corners $corner
    read_corner $corner
    read_spef -corner $corner $final/ndec_$corner.spef

    # CLOCK PIN SLEW
    # Each clock port keeps the slew that the SDC's driving cell gives it, as
    # scripts/check_clock measures from it, but not the cell's delay. OpenSTA
    # keeps a driving cell once it is set, so the slew is measured in a
    # session of its own.
    exec env VIEW=port_slews openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr
    set transitions [read_text $work/port_slews.tcl]

    # CONSTRAINTS
    # The mode's SDC without its input driving cell, which the model would
    # otherwise count into every arc. The top times its own drivers.
    set sdc_name [file tail $::env(SDC)]
    set modes {func "functional mode" shift "scan shift mode"}
    if {![regexp {^ndec_(\w+)\.sdc$} $sdc_name -> mode_name] || ![dict exists $modes $mode_name]} {
      error "views: $sdc_name is the SDC of no known mode"
    }
    set sdc [read_text $::env(SDC)]
    if {![regexp -line {^\s*set_driving_cell\s.*-lib_cell\s+(\S+)} $sdc -> driver]} {
      error "views: $::env(SDC) sets no driving cell"
    }
    regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "# driving cell left to the top" sdc
    foreach line [split $sdc "\n"] {
      if {[regexp {^\s*set_(max|min)_delay\s} $line] && ![string match "*-ignore_clock_latency*" $line]} {
        error "views: a delay bound of $sdc_name counts clock latency, which the model's checks do not carry: $line"
      }
    }
    write_text $work/$sdc_name $sdc
    read_sdc $work/$sdc_name
    set_propagated_clock [all_clocks]
    eval $transitions

    # MODEL
    set name ndec_${mode_name}_$corner
    write_timing_model -library_name $name -cell_name ndec $work/$name.lib
    set text [read_text $work/$name.lib]

    # DERATED INPUT CHECKS
    # write_timing_model leaves out set_timing_derate, and a top's derate
    # scales delays but not timing checks, so the input checks miss the derate
    # of the paths inside. By default (MODEL_CHECKS=derated) each setup and
    # hold constraint is raised by the block's slack at its port, data edge
    # and clock edge without the SDC's derates less that with them.
    # write_timing_model also times a delay bound that ignores clock latency,
    # the reset pins', as a setup check that counts the clock tree inside, so
    # the constraint of such an arc is set to the derated delay from the port
    # to the endpoint and the endpoint's setup time (check_path).
    # Clock-to-output and insertion delays stay underated, because the top
    # derates them. MODEL_CHECKS=plain keeps write_timing_model's checks as
    # they are.
    if {$checks eq "derated"} {
      set lines [split $text "\n"]
      set arcs {}
      set pin ""
      set type ""
      for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} { set type "" }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> clock
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {![regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $type -> check edge]} continue
        if {![regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> data template]} continue
        if {$template ne "scalar"} { error "views: $pin has a $type table, and only scalar checks are derated" }
        set delay [expr {$check in {setup recovery} ? "max" : "min"}]
        lappend arcs [list [expr {$index + 1}] $pin $data $clock [string map {rising rise falling fall} $edge] $delay]
      }
      if {![llength $arcs]} { error "views: no setup or hold check in $name.lib" }

      set derated [lmap arc $arcs { check_path {*}[lrange $arc 1 end] }]
      unset_timing_derate
      set underated [lmap arc $arcs { check_path {*}[lrange $arc 1 end] }]

      set raised {max {} min {} bound {}}
      foreach arc $arcs derated_path $derated underated_path $underated {
        lassign $arc index pin data clock edge delay
        lassign $derated_path derated_slack bound
        lassign $underated_path underated_slack
        if {![regexp {^(\s*values\(")([-0-9.]+)("\);)$} [lindex $lines $index] -> head value tail]} {
          error "views: no scalar value for the $delay check of $pin ($data) in $name.lib"
        }
        if {$bound eq ""} {
          set offset [expr {$underated_slack - $derated_slack}]
          set kind $delay
        } else {
          set offset [expr {$bound - $value}]
          set kind bound
        }
        if {$offset < -1e-6} { error "views: the $delay check of $pin ($data) would be lowered by [expr {-$offset}] ns" }
        lset lines $index "$head[format %.5f [expr {$value + $offset}]]$tail"
        dict lappend raised $kind [list "$pin $data" $offset]
      }
      set text [join $lines "\n"]
      foreach {kind label} {max setup min hold bound "delay bound"} {
        set sorted [lsort -real -index 1 [dict get $raised $kind]]
        if {![llength $sorted]} { puts "views: no $label check"; continue }
        puts [format "views: %d %s checks raised by %.3f (%s) to %.3f ns (%s)" \
          [llength $sorted] $label [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] [lindex $sorted end 0]]
      }
    }

    # The top budgets the block by its outline, not by the area of its cells.
    set die [$block getDieArea]
    set outline [expr {[microns [expr {[$die xMax] - [$die xMin]}]] * [microns [expr {[$die yMax] - [$die yMin]}]]}]
    if {![regsub {(\n\s*area\s*:\s*)[0-9.]+} $text "\\1[format %.3f $outline]" text]} {
      error "views: no area in $name.lib"
    }

    # The supplies become power and ground pins of the kit's voltage.
    set volts [lindex [regexp -inline {nom_voltage\s*:\s*([0-9.]+)} $text] 1]
    set mode "[dict get $modes $mode_name] ($sdc_name), corner $corner, from the extracted layout"
    set definition "Insertion delays count from the clock pin, whose edge has the slew that a $driver driver gives it."
    set estimate "The SRAM figures inside rest on typical-only Liberty and are estimates. No OCV derate or clock uncertainty is included."
    if {$checks eq "derated"} {
      set estimate "The SRAM figures inside rest on typical-only Liberty and are estimates. The setup and hold constraints include the OCV derates of the SDC on the paths inside, and those of the reset pins are the derated delay to the first synchronizer stage with its setup time, as the SDC's latency-free delay bound counts them. Clock-to-output and insertion delays include no derate, and no clock uncertainty is included."
    }
    regsub {comment\s*:\s*"[^"]*";} $text "comment : \"NDEC $mode. $definition $estimate\";\n  voltage_map (VPWR, $volts);\n  voltage_map (VGND, 0.0);" text
    regsub {pin\("VPWR"\) \{[^\}]*\}} $text "pg_pin(\"VPWR\") {\n      voltage_name : VPWR;\n      pg_type : primary_power;\n    }" text
    regsub {pin\("VGND"\) \{[^\}]*\}} $text "pg_pin(\"VGND\") {\n      voltage_name : VGND;\n      pg_type : primary_ground;\n    }" text
    set text "/* ndec timing model, generated by flow/views.tcl with OpenROAD write_timing_model.\n   $mode.\n   $definition\n   $estimate */\n$text"
    write_text $views/$name.lib $text

    set pins [regexp -all -inline {\spin\("([^"]+)"\)} $text]
    compare_pins $views/$name.lib [lmap {match pin} $pins { set pin }]
    foreach clock {core_clk ctl_clk sym_clk} {
      set pin [section $text "pin(\"$clock\")" " pin("]
      if {![string match "*clock : true;*" $pin] || ![string match "*max_clock_tree_path*" $pin]} {
        error "views: $clock has no insertion delay in $name.lib"
      }
    }
  }

  port_slews {
    set corner $::env(CORNER)
    define_corners $corner
    read_corner $corner
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $final/ndec_$corner.spef
    set commands {}
    foreach clock [all_clocks] {
      foreach port [get_property $clock sources] {
        foreach edge {rise fall} {
          foreach side {min max} {
            set slew [get_property $port slew_${side}_$edge]
            if {$slew <= 0} { error "views: [get_full_name $port] has no slew from a driving cell" }
            lappend commands [format "set_input_transition -%s -%s %.6f \[get_ports %s\]" $edge $side $slew \
              [get_full_name $port]]
          }
        }
      }
    }
    write_text $work/port_slews.tcl "[join $commands "\n"]\n"
    puts "views: [llength $commands] clock port slews at $corner from the SDC's driving cell"
  }

  sdc {
    set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
    define_corners {*}$corners
    foreach corner $corners { read_corner $corner }

    # BUDGET REFERENCES
    # While the SDC is read, at_mean_arrival only notes its clock. The SPEF
    # comes after the SDC, because a set_load read after the SPEF is timed
    # wrongly, and each reference is then chosen at the three corners together.
    set sdc [read_text $::env(SDC)]
    if {![regexp -line {^\s*source\s+(\S*sdc\.tcl)\s*$} $sdc -> library]} {
      error "views: $::env(SDC) sources no sdc.tcl of the sign-off set-up"
    }
    source $library
    rename at_mean_arrival signoff_mean_arrival
    set budget_clocks {}
    proc at_mean_arrival {clock} {
      lappend ::budget_clocks $clock
      return [list -clock $clock]
    }
    regsub -all -line {^\s*source\s+\S*sdc\.tcl\s*$} $sdc "# sdc.tcl sourced by flow/views.tcl" sdc
    write_text $work/[file tail $::env(SDC)] $sdc
    set ::clock_tree_built 1
    read_sdc $work/[file tail $::env(SDC)]
    set_propagated_clock [all_clocks]
    foreach corner $corners { read_spef -corner $corner $final/ndec_$corner.spef }

    set references {}
    foreach clock [lsort -unique $budget_clocks] {
      lassign [signoff_mean_arrival $clock] - - - pin
      if {$pin eq ""} { error "views: $clock has no register for its budgets" }
      set means [lindex [::clock_arrival::measure $clock] 2]
      set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
      set figures {}
      set off 0.0
      foreach corner $corners {
        set mean [sta::time_sta_ui [dict get $means $corner]]
        lappend figures [format "%.3f ns at %s" $mean $corner]
        set off [expr {max($off, abs([sta::time_sta_ui [dict get $arrivals $corner]] - $mean))}]
      }
      dict set references $clock [list [get_full_name $pin] $figures $off]
    }

    # DELIVERED SDC
    # Every at_mean_arrival is written out as the reference pin it chose, and
    # the line that sources sdc.tcl goes, so that the file stands alone.
    set lines [list "# ndec constraints for the top, generated by flow/views.tcl from [file tail $::env(SDC)]" \
      "# and the final layout's parasitics at [join $corners {, }]."]
    foreach line [split [string trimright [read_text $::env(SDC)] "\n"] "\n"] {
      if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
      if {[regexp {^(\s*)set\s+\S+\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent clock]} {
        lassign [dict get $references $clock] pin figures off
        lappend lines "${indent}# Budgets of $clock count from the register nearest its mean clock arrival at every"
        lappend lines "${indent}# corner, as at_mean_arrival of the sign-off set-up chose it on this layout. Mean arrival:"
        lappend lines "${indent}# [join $figures {, }]. The register is at most [format %.3f $off] ns from it."
        regsub {\[at_mean_arrival\s+\w+\]} $line "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" line
      }
      lappend lines $line
    }
    set commands [lsearch -all -inline -not -regexp $lines {^\s*#}]
    if {[regexp {at_mean_arrival|mean_clock_arrival|sdc\.tcl} [join $commands "\n"]]} {
      error "views: the delivered SDC still needs sdc.tcl of the sign-off set-up"
    }
    dict for {clock reference} $references {
      set found [get_pins -quiet [lindex $reference 0]]
      if {[llength $found] != 1} { error "views: reference pin [lindex $reference 0] of $clock is not one pin" }
    }
    write_text $views/[file tail $::env(SDC)] "[join $lines "\n"]\n"
    puts "views: [file tail $::env(SDC)] with [dict size $references] budget references written out"
  }

}
