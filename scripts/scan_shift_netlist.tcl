if {![file exists $::env(DB)]} {
  puts "scan_shift: FAIL, no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
write_verilog $::env(NETLIST)
