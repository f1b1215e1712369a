proc box_list {boxes} {
  lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}
}

# Shapes of a net's wire as {layer x1 y1 x2 y2}, vias as their boxes. The
# path iterator does not return patches (RECT in the DEF).
proc wire_shapes {net} {
  set result {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $result }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set definition [$shape getTechVia]
        if {$definition eq "NULL"} { set definition [$shape getVia] }
        lassign [$shape getViaXY] x y
        foreach box [box_list [$definition getBoxes]] {
          lassign $box name x1 y1 x2 y2
          lappend result [list $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
      } else {
        lappend result [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $result
}

# Nets whose wire after routing is no longer exactly the drawn one, the
# contacts' li1 and the met3 patches aside.
proc sram_wires_kept {} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name drawn} $::sram_wires {
    set now {}
    foreach shape [wire_shapes [$block findNet $name]] {
      if {[lindex $shape 0] ne "li1"} { dict set now $shape 1 }
    }
    set before {}
    foreach shape $drawn { dict set before $shape 1 }
    if {[lsort [dict keys $now]] ne [lsort [dict keys $before]]} { lappend changed $name }
  }
  return $changed
}
