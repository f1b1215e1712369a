source flow/setup.tcl
read_db $::env(IN_DB)
apply_design_settings
read_flow_constraints $::env(SDC)
set reports $::env(REPORTS)

# TIE CELLS
# Synthesis gives each module one tie cell, so ties are split per load and
# placed beside it.
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1 sky130_fd_sc_hd__conb_1/HI

# SRAM READ CAPTURE
# dout1 is valid only after the falling edge, so the register that captures
# it goes next to its pin, with nothing between. Detailed placement legalizes it.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![string match {dout1\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$flop getMaster] isSequential]} {
      puts "place: [$macro getName]/[[$iterm getMTerm] getName] does not go straight into one register"
      continue
    }
    set pin [$iterm getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2}]
    set above [expr {[$pin yMin] + [$pin yMax] > [$macro_box yMin] + [$macro_box yMax]}]
    set y [expr {$above ? [$macro_box yMax] + [dbu 6] : [$macro_box yMin] - [dbu 9]}]
    $flop setLocation $x $y
    incr moved
  }
}
puts "place: $moved SRAM read capture registers moved to their dout1 pins"

# PORT BUFFERS
buffer_ports

source flow/fanout.tcl

# ELECTRICAL REPAIR
# Long nets get buffers now, so that few need antenna diodes later. The
# margins cover the extracted wire, which comes out about 1.25 times the
# placement estimate on the first routed layout.
estimate_parasitics -placement
repair_design -max_wire_length 600 -slew_margin 25 -cap_margin 20

# TIMING REPAIR
# Setup only: hold is repaired after the clock tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_utilization 70

# DETAILED PLACEMENT
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
source flow/timing_report.tcl

write_db $::env(OUT_DB)
