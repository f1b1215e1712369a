set out $::env(OUT_DIR)
file mkdir $out
# The corners: CORNERS in the environment, or the two that the notes quote.
set corners {ss_100C_1v60 ff_n40C_1v95}
if {[info exists ::env(CORNERS)]} { set corners $::env(CORNERS) }
set here [file dirname [file normalize [info script]]]
# The mode: MODE in the environment, or the functional one.
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }

# SESSIONS
# Flat timing of the routed block and the model in the scratch top, each with
# the top's derates and uncertainty, at the two corners that the notes quote.
foreach corner $corners {
  foreach side {flat model} {
    set start [clock seconds]
    exec env SIDE=$side MODE=$mode CORNER=$corner DERATE=1 OUT_DIR=$out SDC=$here/../constraints/ndec_$mode.sdc \
      openroad -no_init -no_splash -threads 3 -exit $here/views-3_scratch_top.tcl >& $out/${side}_$corner.log
    puts "margin: $side at $corner took [expr {[clock seconds] - $start}] s"
  }
}

proc read_table {path} {
  set handle [open $path]
  set table {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line port direction setup hold
    dict set table $port [list $direction $setup $hold]
  }
  close $handle
  return $table
}

# The worst port of a list of {port value}, and the range of the values.
proc spread {pairs} {
  set sorted [lsort -real -index 1 $pairs]
  lassign [lindex $sorted 0] - low
  lassign [lindex $sorted end] port high
  format "%.3f to %.3f (%s)" $low $high $port
}

# COMPARISON
# A port timed on one side only fails the run, since its error is unknown.
set failed 0
foreach corner $corners {
  set model [read_table $out/model_all_$corner.txt]
  set flat [dict remove [read_table $out/flat_all_$corner.txt] VPWR VGND]
  set plain [read_table $out/flat_plain_all_$corner.txt]
  if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
    puts "margin: FAIL $corner, the model and the flat block have different ports"
    set failed 1
    continue
  }

  set setup_errors {}
  set hold_errors {}
  set inside {}
  set outputs {}
  set resets {}
  set rows {}
  dict for {port figures} $flat {
    lassign $figures direction flat_setup flat_hold
    lassign [dict get $model $port] - model_setup model_hold
    lassign [dict get $plain $port] - plain_setup plain_hold
    foreach flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
      if {($flat_slack eq "-") != ($model_slack eq "-")} {
        puts "margin: FAIL $corner $port is timed on one side only (model $model_slack, flat $flat_slack)"
        set failed 1
      }
    }
    if {$direction eq "out"} {
      set apart {}
      foreach flat_slack [list $flat_setup $flat_hold] model_slack [list $model_setup $model_hold] {
        if {$flat_slack ne "-" && $model_slack ne "-"} { lappend apart [expr {abs($model_slack - $flat_slack)}] }
      }
      if {[llength $apart]} { lappend outputs [list $port [tcl::mathfunc::max {*}$apart]] }
      continue
    }
    if {$flat_hold eq "-" || $model_hold eq "-"} {
      if {$flat_setup ne "-" && $model_setup ne "-"} { lappend resets [list $port [expr {$model_setup - $flat_setup}]] }
      continue
    }

    # The input checks of the model against flat timing with derates, and
    # against flat timing without them.
    set setup_error [expr {$model_setup - $flat_setup}]
    set hold_error [expr {$model_hold - $flat_hold}]
    lappend setup_errors [list $port $setup_error]
    lappend hold_errors [list $port $hold_error]
    lappend inside [list $port [expr {max(abs($model_setup - $plain_setup), abs($model_hold - $plain_hold))}]]
    lappend rows [format "%-16s %8.3f %8.3f %7.3f %8.3f %8.3f %7.3f %7.3f %7.3f" $port $model_setup $flat_setup \
      $setup_error $model_hold $flat_hold $hold_error [expr {$plain_setup - $flat_setup}] [expr {$plain_hold - $flat_hold}]]
  }
  if {![llength $setup_errors]} {
    puts "margin: FAIL $corner has no input with a setup and a hold check on both sides"
    set failed 1
    continue
  }

  set handle [open $out/input_margin_$corner.txt w]
  puts $handle "# port, setup: model flat error, hold: model flat error, 5% inside: setup hold (ns)"
  puts $handle [join [lsort $rows] "\n"]
  close $handle

  puts "margin: $corner [llength $setup_errors] timed inputs, model less flat slack"
  puts "margin: $corner   setup [spread $setup_errors]"
  puts "margin: $corner   hold  [spread $hold_errors]"
  puts "margin: $corner   model against flat without derates, at most [format %.3f [lindex [lsort -real -index 1 $inside] end 1]] ns"
  puts "margin: $corner   [llength $outputs] timed outputs, at most [format %.3f [lindex [lsort -real -index 1 $outputs] end 1]] ns apart"
  foreach reset [lsort -index 0 $resets] {
    puts "margin: $corner   [lindex $reset 0] setup [format %.3f [lindex $reset 1]] ns above flat"
  }
}
exit $failed
