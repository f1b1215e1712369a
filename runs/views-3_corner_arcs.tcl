set views $::env(VIEWS_DIR)
set load 0.020

# Value of a table at the load, linear between its two nearest points.
proc at_load {index values load} {
  if {![llength $index]} { return [lindex $values 0] }
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && [lindex $index [expr {$i + 1}]] < $load} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# {pin,related pin,arc type,rise or fall value}: clock-to-output delays at the
# load and the clock pins' insertion delays, read from a model.
proc arcs {path load} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set related ""; continue }
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} { set index {}; continue }
    if {$table eq ""} continue
    if {[regexp {index_1\("([^"]+)"\)} $line -> numbers]} { set index [split [string map {" " ""} $numbers] ,] }
    if {[regexp {values\("([^"]+)"\)} $line -> numbers]} {
      if {$type in {rising_edge falling_edge min_clock_tree_path max_clock_tree_path}} {
        dict set found [list $pin $related $type $table] [at_load $index [split $numbers ,] $load]
      }
      set table ""
    }
  }
  return $found
}

set slow [arcs $views/ndec_func_ss_100C_1v60.lib $load]
set failed 0
foreach corner {tt_025C_1v80 ff_n40C_1v95} {
  set fast [arcs $views/ndec_func_$corner.lib $load]
  if {[lsort [dict keys $fast]] ne [lsort [dict keys $slow]]} {
    puts "arcs: FAIL $corner has other arcs than ss_100C_1v60"
    set failed 1
    continue
  }

  # CLOCK TO OUTPUT
  set ratios {}
  set pins {}
  dict for {key value} $fast {
    if {[lindex $key 2] ni {rising_edge falling_edge}} continue
    lappend ratios [list [lindex $key 0] [expr {$value / [dict get $slow $key]}]]
    dict set pins [lindex $key 0] 1
  }
  set ratios [lsort -real -index 1 $ratios]
  puts [format "arcs: %s clock to output at %.0f fF, %d outputs, %.3f (%s) to %.3f (%s) of ss_100C_1v60" $corner \
    [expr {$load * 1000}] [dict size $pins] [lindex $ratios 0 1] [lindex $ratios 0 0] [lindex $ratios end 1] \
    [lindex $ratios end 0]]
  if {[lindex $ratios end 1] >= 1.0} {
    puts "arcs: FAIL $corner has clock-to-output arcs as slow as ss_100C_1v60"
    set failed 1
  }

  # INSERTION DELAY
  foreach clock {core_clk ctl_clk sym_clk} {
    set figures {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set key [list $clock "" $type cell_rise]
      lappend figures [format "%.3f" [dict get $fast $key]] [format "%.3f" [dict get $slow $key]]
    }
    lassign $figures fast_min slow_min fast_max slow_max
    puts "arcs: $corner $clock rising insertion $fast_min to $fast_max ns, ss_100C_1v60 $slow_min to $slow_max ns"
  }
}
exit $failed
