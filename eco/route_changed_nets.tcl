source flow/setup.tcl
set work $::env(WORK)

# SCRATCH SESSION
# The DEF with every wire but the changed nets' FIXED. Global routing then
# takes only the nets without a wire, and detailed routing keeps the FIXED
# wires as they are, where in a session of the database it rerouted them.
if {[info exists ::env(ROUTE_SCRATCH)]} {
  read_def $work/held.def
  apply_design_settings

  # Antenna diodes need free sites with every cell in place, so fill leaves
  # this copy and every cell is locked. Fill has no pins but its supply
  # pins, which lie on the rails. The database loses the fill cells under
  # each diode.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  set_global_routing_layer_adjustment met1 0.45
  set_global_routing_layer_adjustment met2 0.35
  set_global_routing_layer_adjustment met3 0.1
  set_global_routing_layer_adjustment met4 0.1
  global_route -congestion_report_file $work/congestion.rpt
  detailed_route -output_drc $work/drc.rpt -droute_end_iter 64 -verbose 1
  set antennas [check_antennas -report_file $work/antennas.rpt]
  puts "functional_eco: $antennas antenna violations after routing"

  # ANTENNAS
  for {set round 1} {$round <= 3 && $antennas} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    detailed_route -output_drc $work/drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [check_antennas -report_file $work/antennas.rpt]
    puts "functional_eco: $antennas antenna violations after repair round $round"
  }
  set handle [open $work/antennas.txt w]
  puts $handle $antennas
  close $handle
  write_def $work/routed.def
  exit
}

proc fail {message} {
  puts "functional_eco: FAIL, $message"
  error "functional_eco: $message"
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

# CHANGED NETS
# Signal nets with two or more pins and no wire are those that the netlist
# change touched.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] >= 2} { lappend changed [$net getName] }
}
if {![llength $changed]} { fail "no net to route" }
write_text $work/changed_nets.txt "[join [lsort $changed] \n]\n"
puts "functional_eco: [llength $changed] nets to route"

# HELD WIRES
write_def $work/placed.def
set text [read_text $work/placed.def]
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < $start} { fail "placed.def has no NETS section" }
set nets [string map {"+ ROUTED " "+ FIXED "} [string range $text $start $end]]
write_text $work/held.def [string cat [string range $text 0 [expr {$start - 1}]] $nets [string range $text [expr {$end + 1}] end]]
unset text nets

# ROUTE
file delete $work/drc.rpt $work/antennas.txt $work/routed.def
exec env ROUTE_SCRATCH=1 openroad -no_init -no_splash -threads $::env(THREADS) -exit [info script] >@ stdout 2>@ stderr
set violations [regexp -all -line {^violation type:} [read_text $work/drc.rpt]]
if {$violations} { fail "$violations router violations left, see $work/drc.rpt" }
set antennas [string trim [read_text $work/antennas.txt]]
if {$antennas != 0} { fail "$antennas antenna violations after routing, see $work/antennas.rpt" }

# WIRES INTO THE DATABASE
exec openroad -python -no_init -no_splash scripts/copy_wires.py --db $::env(IN_DB) --placed-def $work/placed.def \
  --routed-def $work/routed.def --nets $work/changed_nets.txt --out $::env(OUT_DB) --out-def $work/ndec.def \
  >@ stdout 2>@ stderr
puts "functional_eco: 0 router violations and 0 antenna violations on [llength $changed] routed nets"
