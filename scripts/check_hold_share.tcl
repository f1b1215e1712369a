set limit 8.0  ;# percent of standard-cell area

if {![file exists $::env(DB)]} {
  puts "check_hold_share: FAIL, no database $::env(DB)"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
proc area {master} {
  set per_micron [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}
}

# AREAS
# repair_timing -hold names its buffers hold1, hold2 and so on, after the
# module path of the net (u_vit/u_page/hold12), and buffers added by hand to
# mend hold keep the prefix (hold_). Only buffer and delay cells count, because
# registers such as u_sym_in/hold_word share the prefix. Taps, fill, decap and
# antenna diodes are not cell area, nor are the macros.
set total 0.0
set hold 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set total [expr {$total + [area $master]}]
  if {[regexp {(^|/)hold(_|[0-9]+$)} [$inst getName]] &&
      [regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [$master getName]]} {
    set hold [expr {$hold + [area $master]}]
    incr count
  }
}
if {$total == 0.0} {
  puts "check_hold_share: FAIL, $::env(DB) holds no standard cell"
  exit 1
}

set share [expr {100.0 * $hold / $total}]
set figures [format "%d hold buffers, %.0f of %.0f um2 of standard cells, %.2f%%" $count $hold $total $share]
if {$share > $limit} {
  puts "check_hold_share: FAIL $figures, over $limit%"
  exit 1
}
puts "check_hold_share: PASS $figures"
