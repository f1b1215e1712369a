source flow/setup.tcl
read_db $::env(IN_DB)
apply_design_settings
set ::clock_tree_built 1
read_flow_constraints $::env(SDC)
set out $::env(OUT)
global_route -start_incremental
set ::sram_wires_mode routed
if {[info exists ::env(WIRE_TYPE)]} { set ::sram_wires_type $::env(WIRE_TYPE) }
source flow/sram_wires.tcl
set handle [open $out/sram_wires.txt w]
dict for {name drawn} $::sram_wires { puts $handle [list $name $drawn] }
close $handle
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -verbose 1
set changed [sram_wires_kept]
puts "trial: [expr {[dict size $::sram_wires] - [llength $changed]}] of [dict size $::sram_wires] SRAM pin wires kept whole by detailed routing"
foreach name $changed { puts "  changed by the router: $name" }
set violations 0
set handle [open $out/drc.rpt]
foreach line [split [read $handle] "\n"] { if {[string match "violation type:*" $line]} { incr violations } }
close $handle
puts "trial: $violations router violations"
write_db $out/ndec.odb
# The kept check on a bad input: one drawn net loses its wire, another gets a stub.
set first [lindex [dict keys $::sram_wires] 0]
odb::dbWire_destroy [[[ord::get_db_block] findNet $first] getWire]
puts "trial: kept check after removing the wire of $first: [llength [sram_wires_kept]] changed"
