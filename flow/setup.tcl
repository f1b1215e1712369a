# KIT VIEWS
set kit $::env(KIT_DIR)
set srams [lsort [glob $kit/sram/*.lef]]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $srams { read_lef $lef }

# CORNERS
# The SRAMs have one typical view, which stands at both corners under the
# SDC's 10% derate. The flow's copy has no 0.04 ns pin limit.
define_corners ss ff
foreach {corner name} {ss ss_100C_1v60 ff ff_n40C_1v95} {
  read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$name.lib
  foreach lib [lsort [glob $kit/sram/*_$corner.lib]] { read_liberty -corner $corner $lib }
}

# DESIGN SETTINGS
# Wire parasitics, routing layers and the cells that the flow may not add,
# applied once the design is loaded.
proc apply_design_settings {} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock met3-$::env(MAX_ROUTING_LAYER)

  set handle [open $::env(KIT_DIR)/dont_use.txt]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && ![string match "#*" $line]} { lappend names [lindex $line 0] }
  }
  close $handle
  set_dont_use [get_lib_cells -quiet $names]
}

# The flow times both modes at once: scan_en and scan_mode stay free, so that
# shift paths are repaired too and the test nets are buffered like any other.
# Sign-off holds them by case analysis in each mode's SDC.
proc read_flow_constraints {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
}

set_thread_count $::env(THREADS)

# Stage scripts report in microns and share these.
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc microns {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
