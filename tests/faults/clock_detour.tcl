read_db $::env(IN_DB)
set block [ord::get_db_block]

set inst [$block findInst [file dirname $::env(CLOCK_PIN)]]
if {$inst eq "NULL"} { error "no instance [file dirname $::env(CLOCK_PIN)] in $::env(IN_DB)" }
set clock_pin [$inst findITerm [file tail $::env(CLOCK_PIN)]]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
lassign [$inst getLocation] x y

# The pin (CLOCK_PIN, instance/pin) is reached through 30 clkbuf_1 placed on
# its instance, far over the latency and skew limits.
set net [$clock_pin getNet]
$clock_pin disconnect
for {set i 0} {$i < 30} {incr i} {
  set buffer [odb::dbInst_create $block $master clock_detour_$i]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_net_$i]
  [$buffer findITerm X] connect $net
}
$clock_pin connect $net
puts "clock_detour: $::env(CLOCK_PIN) clocked through 30 clkbuf_1"

write_db $::env(OUT_DB)
