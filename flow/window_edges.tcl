# WIRES AT ROUTER WINDOW EDGES
# Detailed routing reads kept wires back in windows made of whole
# global-routing cells. Where a window edge cuts a pin and the centre line of
# the pin's own wire reaches the edge on that pin, the window beyond the edge
# holds a piece of the pin but none of its access points, and the router
# stops (DRT-1231). Such nets lose their wire too. The windows shift between
# passes, so every cell edge is checked.
proc edges_between {edges low high} {
  set inside {}
  foreach edge [lrange $edges [expr {[lsearch -sorted -integer -bisect $edges $low] + 1}] end] {
    if {$edge >= $high} break
    lappend inside $edge
  }
  return $inside
}

# Nets with a kept wire that meets its own pin on a window edge, as a dict of
# name to {net pin}. Nets in changed lose their wire anyway.
proc window_edge_nets {changed} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set cut_pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} continue
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        set across [edges_between $grid_x [$rect xMin] [$rect xMax]]
        set along [edges_between $grid_y [$rect yMin] [$rect yMax]]
        if {[llength $across] || [llength $along]} {
          dict lappend cut_pins [$net getName] [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] \
            [$rect yMax] $across $along [$iterm getName /]]
        }
      }
    }
  }

  set released {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  dict for {name pins} $cut_pins {
    set net [$block findNet $name]
    set cut ""
    $paths begin [$net getWire]
    while {$cut eq "" && [$paths getNextPath $path]} {
      while {$cut eq "" && [$paths getNextShape $piece]} {
        set shape [odb::dbWirePathShape_shape_get $piece]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        if {$x1 - $x0 >= $y1 - $y0} {
          set y0 [set y1 [expr {($y0 + $y1) / 2}]]
        } else {
          set x0 [set x1 [expr {($x0 + $x1) / 2}]]
        }
        foreach pin $pins {
          lassign $pin pin_layer left bottom right top across along pin_name
          if {$pin_layer ne $layer} continue
          set low_x [expr {max($x0, $left)}]
          set high_x [expr {min($x1, $right)}]
          set low_y [expr {max($y0, $bottom)}]
          set high_y [expr {min($y1, $top)}]
          if {$low_x > $high_x || $low_y > $high_y} continue
          foreach edge $across { if {$edge >= $low_x && $edge <= $high_x} { set cut $pin_name } }
          foreach edge $along { if {$edge >= $low_y && $edge <= $high_y} { set cut $pin_name } }
          if {$cut ne ""} break
        }
      }
    }
    if {$cut ne ""} {
      dict set released $name [list $net $cut]
    }
  }
  return $released
}
