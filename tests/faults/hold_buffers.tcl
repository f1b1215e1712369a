read_db $::env(IN_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set buffer_area [expr {double([$master getWidth]) * [$master getHeight]}]

set total 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell getType] eq "CORE"} { set total [expr {$total + double([$cell getWidth]) * [$cell getHeight]}] }
}

# buf_8 cells named as hold buffers are added until they make up 10% of the
# standard-cell area.
set count [expr {int(ceil($total * 0.10 / 0.90 / $buffer_area))}]
for {set i 0} {$i < $count} {incr i} {
  odb::dbInst_create $block $master hold_planted_$i
}
puts "hold_buffers: $count buf_8 added"

write_db $::env(OUT_DB)
