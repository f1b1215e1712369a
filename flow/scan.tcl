source flow/setup.tcl
read_db $::env(IN_DB)
apply_design_settings
set block [ord::get_db_block]

# SCAN FLOPS
# Each flop becomes the scan flop of the same kind and drive, with SCE on
# scan_en. OpenROAD's scan_replace picks sdfrbp for dfrtp and ignores the
# dont-use list, so the swap is done here. SCD stays open until the chains
# are stitched after global placement.
set swap {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(d[a-z]+)_(\d+)$} $master_name -> kind drive]} continue
  if {![dict exists $swap $kind]} {
    if {[[$inst getMaster] isSequential]} { lappend kept $master_name }
    continue
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__[dict get $swap $kind]_$drive]

  set name [$inst getName]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $kept]} { error "flops without a scan twin: [lsort -unique $kept]" }
puts "scan: $swapped flops swapped for scan flops"

global_connect
write_db $::env(OUT_DB)
