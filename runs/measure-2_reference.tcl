set build /var/cache/ndec-rel13
set signoff /var/cache/ndec-rel14/signoff/ndec
set here /var/cache/ndec-h4
set corner $::env(CORNER)
set short [string range $corner 0 1]

# Two scenes of one corner: the flow's SPEF, as measure-2 read it, and the
# sign-off's own extraction.
read_db $build/ndec/final/ndec.odb
define_corners flow signoff
if {$short eq "tt"} {
  set srams [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib]
} else {
  set srams [glob $build/kit/sram/*_$short.lib]
}
foreach scene {flow signoff} {
  read_liberty -corner $scene $build/kit/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib [lsort $srams] { read_liberty -corner $scene $lib }
}

# The sign-off's effective SDC of this corner, its reference registers
# included. It names the SRAM cells by the kit's typical libraries and
# gives loads in fF.
set text [read [set handle [open $signoff/timing/func/$corner/effective.sdc]]]
close $handle
if {$short ne "tt"} { set text [string map [list _TT_1p8V_25C_lib/ _TT_1p8V_25C_lib_$short/] $text] }
set handle [open $here/effective_$corner.sdc w]
puts -nonewline $handle $text
close $handle
set_cmd_units -capacitance fF
read_sdc $here/effective_$corner.sdc
set_cmd_units -capacitance pF

read_spef -corner flow $build/ndec/final/ndec_$corner.spef
sta::set_path_divider |
read_spef -corner signoff $signoff/parasitics/$corner.spef
sta::set_path_divider /

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return "-" }
  format %.6f [get_property [lindex $paths 0] slack]
}

# Arrival at the msg_tready pin less its budget: the reference register's
# clock arrival as the input delay takes it.
proc reference_arrival {scene delay kind} {
  set path [lindex [find_timing_paths -from [get_ports msg_tready] -path_delay $kind -corner $scene -group_path_count 1] 0]
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "msg_tready"} {
      return [format %.6f [expr {[get_property $point arrival] - $delay}]]
    }
  }
  return "-"
}

regexp {reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{msg_tready\}\]} $text -> register
foreach scene {flow signoff} {
  puts [format "reference: %s spef %-7s core_clk from %s, late %s early %s ns" $corner $scene $register \
    [reference_arrival $scene 5.6 max] [reference_arrival $scene 0.0 min]]
  puts [format "msg_tready: %s spef %-7s setup %s hold %s" $corner $scene \
    [worst -from [get_ports msg_tready] -path_delay max -corner $scene] \
    [worst -from [get_ports msg_tready] -path_delay min -corner $scene]]
  report_checks -from [get_ports msg_tready] -path_delay max -corner $scene -digits 4 > $here/msg_tready_${corner}_$scene.rpt
  report_checks -from [get_ports msg_tready] -path_delay min -corner $scene -digits 4 >> $here/msg_tready_${corner}_$scene.rpt

  set handle [open $here/ports_${corner}_$scene.txt w]
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {[string match *_clk $port]} continue
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      puts $handle "$port in [worst -from $object -path_delay max -corner $scene] [worst -from $object -path_delay min -corner $scene]"
    } else {
      puts $handle "$port out [worst -to $object -path_delay max -corner $scene] [worst -to $object -path_delay min -corner $scene]"
    }
  }
  close $handle
}
exit
