# Slew and wire of the 203 SRAM address and mask pins at ss, one line a pin
# env: DB SPEF SDC KIT_DIR OUT
read_db $::env(DB)
read_liberty $::env(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $::env(KIT_DIR)/sram/*_ss.lib]] { read_liberty $lib }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
set over 0; set worst 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set mb [$inst getBBox]
  foreach it [$inst getITerms] {
    set p [[$it getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $p]} continue
    set name [$inst getName]/$p
    set pin [get_pins $name]
    set s [expr {max([get_property $pin slew_max_rise],[get_property $pin slew_max_fall])}]
    set net [$it getNet]
    set drv ""
    foreach i [$net getITerms] { if {[$i isOutputSignal]} { set drv [$i getInst] } }
    set db [$drv getBBox]
    set bb [$it getBBox]
    set px [expr {([$bb xMin]+[$bb xMax])/2}]; set py [expr {([$bb yMin]+[$bb yMax])/2}]
    # edge
    if {abs($py - [$mb yMin]) < 2000} { set edge S; set gap [expr {[$mb yMin]-[$db yMax]}] } \
    elseif {abs($py - [$mb yMax]) < 2000} { set edge N; set gap [expr {[$db yMin]-[$mb yMax]}] } \
    elseif {abs($px - [$mb xMin]) < 2000} { set edge W; set gap [expr {[$mb xMin]-[$db xMax]}] } \
    else { set edge E; set gap [expr {[$db xMin]-[$mb xMax]}] }
    with_output_to_variable report [list report_net -digits 5 [get_full_name [get_nets -of_objects $pin]]]
    set wirecap -1
    regexp {Wire capacitance:\s*([0-9.e+-]+)} $report -> wirecap
    set pincap -1
    regexp {Pin capacitance:\s*([0-9.e+-]+)} $report -> pincap
    set w [$net getWire]
    set len 0
    puts $out [format "%-40s %s %.5f gap %.2f pinx %.2f cell %.2f-%.2f %s wire %s pin %s" $name $edge $s \
      [expr {$gap/1000.0}] [expr {$px/1000.0}] [expr {[$db xMin]/1000.0}] [expr {[$db xMax]/1000.0}] [$drv getOrient] $wirecap $pincap]
    if {$s > 0.04} { incr over }
    set worst [expr {max($worst,$s)}]
  }
}
puts $out "over $over worst $worst"
close $out
puts "pins: over $over worst $worst"
