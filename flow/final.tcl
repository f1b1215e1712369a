package require fileutil
source flow/setup.tcl
set final $::env(FINAL_DIR)

# PARASITICS OF ONE CORNER
# The final script runs itself once for each extraction corner, because
# OpenRCX takes one rules file a session.
if {[info exists ::env(EXTRACT_CORNER)]} {
  read_db $final/ndec.odb
  lassign $::env(EXTRACT_CORNER) corner rules
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $final/ndec_$corner.spef
  exit
}

read_db $::env(IN_DB)
apply_design_settings

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $final/ndec.odb
write_def $final/ndec.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1} $final/ndec.v

# SPEF
# Slow with the maximum rules, typical with the nominal and fast with the minimum.
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  set ::env(EXTRACT_CORNER) [list $corner $rules]
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
}
unset ::env(EXTRACT_CORNER)

# GDS
# KLayout reads the DEF with the kit's technology and layer map, and merges
# the kit's cell and SRAM layouts. A .lyt finds its LEFs relative to the
# DEF's folder and drops unresolved vias with only a warning, so the
# run-time copy names them from there.
set kit_tech $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech
set lefs [concat [list $::env(TECH_LEF) $::env(CELL_LEF)] [lsort [glob $::env(KIT_DIR)/sram/*.lef]]]
set handle [open $kit_tech/sky130A.lyt]
set technology [read $handle]
close $handle
set entries [join [lmap lef $lefs {
  set path [file normalize $lef]
  set relative [::fileutil::relative [file normalize $final] $path]
  string cat <lef-files> $relative </lef-files>
}] ""]
regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology
set handle [open $final/sky130A.lyt w]
puts -nonewline $handle $technology
close $handle

set layouts [concat [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds] \
  [lmap lef [lsort [glob $::env(KIT_DIR)/sram/*.lef]] {
    string cat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/ [file rootname [file tail $lef]] .gds
  }]]
exec klayout -zz -rd design_name=ndec -rd in_def=$final/ndec.def -rd in_files=[join $layouts " "] \
  -rd seal_file= -rd out_file=$final/ndec.gds -rd tech_file=$final/sky130A.lyt \
  -rd layer_map=$kit_tech/sky130A.map -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: [file size $final/ndec.gds] bytes of GDS"
