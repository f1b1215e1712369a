source flow/setup.tcl
read_db $::env(IN_DB)
apply_design_settings
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set out $::env(OUT)
detailed_route -output_drc $out/drc0.rpt -droute_end_iter 64 -verbose 1
puts "session: first detailed route done"
global_route -start_incremental
set ::sram_wires_mode routed
source $::env(WIRES)
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
set changed [sram_wires_kept]
puts "session: [expr {[dict size $::sram_wires] - [llength $changed]}] of [dict size $::sram_wires] SRAM pin wires kept by a second detailed route in the same session"
