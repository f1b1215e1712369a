set side $::env(SIDE)
set out $::env(OUT_DIR)
file mkdir $out

# Slacks to 1 ps, or to as many decimals as DIGITS gives.
set digits 3
if {[info exists ::env(DIGITS)]} { set digits $::env(DIGITS) }

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "-" }
  format %.${::digits}f [get_property [lindex $paths 0] slack]
}

# One line a port: name, direction, setup slack, hold slack.
proc port_table {path ports} {
  set handle [open $path w]
  foreach port $ports {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      puts $handle "$port in [worst_slack -from $object -path_delay max] [worst_slack -from $object -path_delay min]"
    } else {
      puts $handle "$port out [worst_slack -to $object -path_delay max] [worst_slack -to $object -path_delay min]"
    }
  }
  close $handle
}

if {$side in {model route}} {
  # VIEWS
  set views $::env(VIEWS_DIR)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/lef/sky130_fd_sc_hd.lef
  read_lef $views/ndec.lef
  # The functional model unless MODE names another.
  set mode func
  if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
  if {$side eq "model"} { read_liberty $views/ndec_${mode}_$::env(CORNER).lib }

  # WRAPPER
  # One top port for each signal pin of the abstract, buses rebuilt from the
  # bit names, and NDEC as the only instance.
  set master [[ord::get_db] findMaster ndec]
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    set width [expr {[dict exists $buses $name] ? max([lindex [dict get $buses $name] 1], $bit) : $bit}]
    dict set buses $name [list [string tolower [$mterm getIoType]] $width]
  }
  set names [lsort [dict keys $buses]]
  set text "module ndec_scratch ([join $names {, }]);\n"
  foreach name $names {
    lassign [dict get $buses $name] direction width
    set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
    append text "  $direction $range$name;\n"
  }
  append text "  ndec u_ndec ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);\nendmodule\n"
  set handle [open $out/ndec_scratch.v w]
  puts -nonewline $handle $text
  close $handle
  read_verilog $out/ndec_scratch.v
  link_design ndec_scratch

  # FLOORPLAN
  # A die with about 120 um round the block, and the block in orientation N.
  # Its origin is snapped to the rows, which keeps the met3 pins on the
  # top's met3 tracks.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin 120.0
  set width [expr {[$master getWidth] / double($dbu) + 2 * $margin}]
  set height [expr {[$master getHeight] / double($dbu) + 2 * $margin}]
  initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] -site unithd
  set ndec [$block findInst u_ndec]
  $ndec setOrient R0
  set site [[lindex [$block getRows] 0] getSite]
  set x [expr {round($margin * $dbu / [$site getWidth]) * [$site getWidth]}]
  set y [expr {round($margin * $dbu / [$site getHeight]) * [$site getHeight]}]
  $ndec setLocation $x $y
  $ndec setPlacementStatus FIRM
  set box [$ndec getBBox]
  puts "trial: u_ndec at [$box xMin] [$box yMin] [$box xMax] [$box yMax] on a $width x $height um die,\
    [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
} else {
  # ROUTED BLOCK
  set corner $::env(CORNER)
  set final $::env(FINAL_DIR)
  read_db $final/ndec.odb
  define_corners $corner
  read_liberty -corner $corner $::env(KIT_DIR)/lib/sky130_fd_sc_hd__$corner.lib
  set short [string range $corner 0 1]
  if {$short eq "tt"} {
    set srams [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
  } else {
    set srams [glob $::env(KIT_DIR)/sram/*_$short.lib]
  }
  foreach lib [lsort $srams] { read_liberty -corner $corner $lib }
  read_spef -corner $corner $final/ndec_$corner.spef

  # CLOCK PIN SLEW
  # The model was written with the slew that the SDC's buf_2 gives each clock
  # port, so the flat side takes the same slews from the same session of
  # flow/views.tcl. Without them the flat tree starts from an ideal edge and
  # every arc differs by the root stage's slew effect.
  set slews $out/port_slews_$corner
  exec env VIEW=port_slews VIEWS_DIR=$slews WORK_DIR=$slews openroad -no_init -no_splash -threads 1 -exit \
    [file dirname [info script]]/../flow/views.tcl >@ stdout 2>@ stderr
}

if {$side eq "route"} {
  # ROUTING
  # Top ports on the die edge, signals on met1 to met4 as in the SoC.
  source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
  place_pins -hor_layers met3 -ver_layers met2
  set_routing_layers -signal met1-met4
  global_route -verbose
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 10
  set nets 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr routed }
  }
  puts "trial: $routed of $nets nets routed"
  write_def $out/route.def
} else {
  # CONSTRAINTS
  # The driving cell goes, as in the session that wrote the model, because
  # the top times its own drivers. In the scratch top the SRAM derates go
  # too, since they act inside the block.
  set corner $::env(CORNER)
  set handle [open $::env(SDC)]
  set sdc [read $handle]
  close $handle
  regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "" sdc
  set label $side
  if {$side eq "model"} {
    regsub -all -line {^\s*set_timing_derate\s.*sky130_sram_.*$} $sdc "" sdc
    if {!$::env(DERATE)} {
      regsub -all -line {^\s*set_timing_derate\s.*$} $sdc "" sdc
      set label model_plain
    }
  }
  set handle [open $out/${label}_$corner.sdc w]
  puts -nonewline $handle $sdc
  close $handle

  # TIMING
  # read_sdc runs in the global scope, and the SDC sets a variable side of its
  # own, so the session is told by its label from here on.
  read_sdc $out/${label}_$corner.sdc
  set_propagated_clock [all_clocks]
  if {$label eq "flat"} {
    source $slews/port_slews.tcl
    puts "trial: core_clk pin slew [get_property [get_ports core_clk] slew_max_rise] ns rising"
  }
  check_setup -verbose

  set trial_ports {sym_tdata[0] sym_tvalid msg_tready ctl_awvalid ctl_araddr[4] sym_tready msg_tdata[0] ctl_rdata[0]}
  port_table $out/${label}_$corner.txt $trial_ports
  port_table $out/${label}_all_$corner.txt [lsort [lmap port [get_ports *] { get_full_name $port }]]

  set paths $out/${label}_paths_$corner.txt
  file delete $paths
  foreach port [concat $trial_ports core_rst_n] {
    set object [get_ports $port]
    set toward [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      report_checks $toward $object -path_delay $delay -format full_clock_expanded -digits 3 >> $paths
    }
  }

  # UNDERATED FLAT TIMING
  # The flat slack without derates less the derated one is 5% of the path
  # inside the block, which the model's input checks leave out.
  if {$label eq "flat"} {
    unset_timing_derate
    port_table $out/flat_plain_all_$corner.txt [lsort [lmap port [get_ports *] { get_full_name $port }]]
  }
}
