set final $::env(FINAL_DIR)
set out $::env(OUT_DIR)
set corner $::env(CORNER)
file mkdir $out

# BLOCK AT ONE CORNER
read_db $final/ndec.odb
define_corners $corner
read_liberty -corner $corner $::env(KIT_DIR)/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(KIT_DIR)/sram/*_[string range $corner 0 1].lib]] { read_liberty -corner $corner $lib }
read_spef -corner $corner $final/ndec_$corner.spef

# The functional SDC without its driving cell, as in the model session.
set handle [open [file dirname [info script]]/../constraints/ndec_func.sdc]
set sdc [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\s.*$} $sdc "" sdc
set handle [open $out/ndec_func.sdc w]
puts -nonewline $handle $sdc
close $handle
read_sdc $out/ndec_func.sdc
set_propagated_clock [all_clocks]

# ONE MODEL FOR EACH SET OF DERATES
write_timing_model -library_name probe -cell_name ndec $out/sdc_derates.lib
unset_timing_derate
write_timing_model -library_name probe -cell_name ndec $out/no_derates.lib
set_timing_derate -late 1.05 -cell_check
write_timing_model -library_name probe -cell_name ndec $out/cell_check.lib
unset_timing_derate
set_timing_derate -early 0.5 -cell_delay
set_timing_derate -late 2.0 -cell_delay
set_timing_derate -early 0.5 -net_delay
set_timing_derate -late 2.0 -net_delay
write_timing_model -library_name probe -cell_name ndec $out/large_derates.lib
