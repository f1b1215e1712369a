read_db $::env(IN_DB)
source flow/scan_trace.tcl

set chain [trace_chain 3]
if {[llength $chain] < 3} { error "chain 3 does not trace on $::env(IN_DB)" }

# The middle flop of chain 3 takes its SCD from two flops back, so one flop
# drops out of the shift path.
set middle [expr {[llength $chain] / 2}]
set flop [lindex $chain $middle]
set source [lindex $chain [expr {$middle - 2}]]
set input [$flop findITerm SCD]
$input disconnect
$input connect [[$source findITerm Q] getNet]
puts "broken_chain: [$flop getName] SCD now on the Q of [$source getName]"

write_db $::env(OUT_DB)
