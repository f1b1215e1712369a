# HIGH-FANOUT NETS
# scan_en and the reset nets reach thousands of pins. The resizer rebuilds a
# net's Steiner tree after every buffer it adds, which on such a net took
# over 20 minutes without finishing, so those nets get a buffer tree here
# first: loads are split by placement into groups of at most 32, each group
# behind a buffer at its centre, and again for the buffers until the driver
# has 32 loads or fewer. Clock nets, dont_touch nets and the pins of
# dont_touch cells (the clock gates' test enables) are left alone.
set block [ord::get_db_block]
set fanout_limit 32
set fanout_start 128

proc load_point {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y $iterm
}

# Groups of at most limit points, by halving along the wider side.
proc split_points {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_points [lrange $sorted $half end] $limit]
}

proc buffer_tree {net} {
  global block fanout_limit
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set level 0
  set added 0
  while 1 {
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend points [load_point $iterm] }
    }
    if {[llength $points] <= $fanout_limit} break
    set index 0
    foreach group [split_points $points $fanout_limit] {
      set name "[$net getName]_fanout_${level}_$index"
      # Verilog allows no instance and net of one name, so the buffer takes a suffix.
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set branch [odb::dbNet_create $block $name]
      # The buffer goes where the load nearest the group's centre is, never over a macro.
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set nearest [lindex [lsort -integer -index 3 [lmap point $group {
        list {*}[lrange $point 0 1] {} [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      }]] 0]
      $buffer setLocation [lindex $nearest 0] [lindex $nearest 1]
      $buffer setPlacementStatus PLACED
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      incr index
      incr added
    }
    incr level
  }
  return $added
}

set trees 0
set buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET SCAN}} continue
  if {[$net isDoNotTouch]} continue
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {core_clk ctl_clk sym_clk}} { set clock 1 }
  }
  if {$clock || $loads < $fanout_start} continue
  incr buffers [buffer_tree $net]
  incr trees
}
puts "fanout: $trees nets of $fanout_start or more loads buffered with $buffers buf_8"
