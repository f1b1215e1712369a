# One timing session of scripts/check_models: a scratch top that holds NDEC
# alone, timed either with the delivered Liberty model (SIDE=model) or flat
# with the routed block (SIDE=flat), at one corner and in one mode. It writes
# the worst setup and hold slack of every port, to 1 fs, to
# $OUT_DIR/<label>_<corner>.txt, one line a port:
#   name direction setup-slack hold-slack      ("-" where a check is untimed)
# The model side is labelled model, or model_plain with DERATE=0. The flat
# side writes flat with the SDC's derates and flat_plain without them.
#
# Environment: SIDE, MODE (func or shift), CORNER, SDC, OUT_DIR, DERATE (model
# side), VIEWS_DIR (model side: ndec.lef and ndec_<mode>_<corner>.lib),
# FINAL_DIR and KIT_DIR (flat side), PDK_ROOT.
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT_DIR)
set here [file dirname [file normalize [info script]]]
file mkdir $out
if {$side ni {model flat}} { error "model_top: SIDE is $side, not model or flat" }

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "-" }
  format %.6f [get_property [lindex $paths 0] slack]
}

proc port_table {path} {
  set handle [open $path w]
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in {VPWR VGND}} continue
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      puts $handle "$port in [worst_slack -from $object -path_delay max] [worst_slack -from $object -path_delay min]"
    } else {
      puts $handle "$port out [worst_slack -to $object -path_delay max] [worst_slack -to $object -path_delay min]"
    }
  }
  close $handle
}

if {$side eq "model"} {
  # SCRATCH TOP
  # The kit's technology and cells, the abstract and the model, and a
  # wrapper with one top port for each signal pin of the abstract, buses
  # rebuilt from the bit names, and NDEC as the only instance.
  set views $::env(VIEWS_DIR)
  set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/lef/sky130_fd_sc_hd.lef
  read_lef $views/ndec.lef
  read_liberty $views/ndec_${mode}_$corner.lib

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
  set handle [open $out/ndec_scratch_$corner.v w]
  puts -nonewline $handle $text
  close $handle
  read_verilog $out/ndec_scratch_$corner.v
  link_design ndec_scratch
} else {
  # ROUTED BLOCK
  # The final database with the kit's views and the extracted parasitics of
  # the corner, read as flow/views.tcl reads them for the models.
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

  # The models were written with the slew that the SDC's driving cell gives
  # each clock port, so the flat side takes the same slews from the same
  # session of flow/views.tcl.
  set slews $out/port_slews_$corner
  exec env VIEW=port_slews VIEWS_DIR=$slews WORK_DIR=$slews openroad -no_init -no_splash -threads 1 -exit \
    $here/../flow/views.tcl >@ stdout 2>@ stderr
}

# CONSTRAINTS
# The driving cell goes, as in the session that wrote the model, because the
# top times its own drivers. On the model side the SRAM derates go too, since
# they act inside the block, and DERATE=0 takes every derate away.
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

# read_sdc runs in the global scope and the SDC sets variables of its own, so
# the session goes by its label from here on.
read_sdc $out/${label}_$corner.sdc
set_propagated_clock [all_clocks]
if {$label eq "flat"} { source $slews/port_slews.tcl }
port_table $out/${label}_$corner.txt
if {$label eq "flat"} {
  unset_timing_derate
  port_table $out/flat_plain_$corner.txt
}
puts "model_top: $label $mode $corner written"
