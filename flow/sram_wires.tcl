# SRAM PIN WIRES
# The met4 address and mask pins on the macros' top and bottom edges must
# switch in 0.04 ns, which leaves about 1.4 fF of wire (doc/plan.rst, "SRAM
# pin drivers"). Left to itself, the router reaches the Y pin of u_last at one
# of a few access points, often several microns aside from the macro pin, and
# runs that far on met3 along the cell. Each such net is therefore drawn here
# in the router's own form: a contact on the Y li1 at the met2 track nearest
# the pin, met2 to a met3 track, met3 to the pin's column and met4 straight
# into the pin.
#
# Widths, spacings, minimum areas, track grids and via pads are read from the
# technology. A candidate is drawn only where it keeps the spacing of every
# power, macro and earlier drawn shape. A net without a legal candidate keeps
# its route and is named in the log.
#
# With ::sram_wires_mode "routed" the database is routed, and the wires of
# other signal nets in the way are removed, in ::released, for the router to
# connect again. With "empty" no signal net may have a wire in the way.
# Afterwards ::sram_wires holds the drawn shapes of each net, which
# sram_wires_kept compares with the nets' wires after detailed routing.
source flow/sram_wires_kept.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {![info exists ::sram_wires_mode]} { set ::sram_wires_mode routed }
# The drawn paths are FIXED, so that detailed routing keeps them and routes
# its other nets around them. Drawn as ROUTED, 35 to 37 of the 97 were taken
# apart and routed again, some of them longer (runs/wires-2.rst).
if {![info exists ::sram_wires_type]} { set ::sram_wires_type FIXED }

# Layers, rules and tracks
foreach name {li1 mcon met1 via met2 via2 met3 via3 met4} {
  set ::wire_layer($name) [$tech findLayer $name]
  if {$::wire_layer($name) eq "NULL"} { error "sram wires: no layer $name" }
}
set ::spacing {}
foreach name {mcon met1 via met2 via2 met3 via3 met4} {
  dict set ::spacing $name [$::wire_layer($name) getSpacing]
}
# Wide-metal spacing from each layer's spacing table, for shapes 3 um wide
# and more (the power straps).
set ::wide_spacing {}
foreach name {met1 met2 met3 met4} {
  set wide [$::wire_layer($name) getSpacing]
  if {[$::wire_layer($name) hasV55SpacingRules]} {
    set wide [expr {max($wide, [$::wire_layer($name) findV55Spacing 3000 0])}]
  }
  dict set ::wide_spacing $name $wide
}
foreach name {L1M1_PR_MR M1M2_PR M2M3_PR M3M4_PR} {
  set ::wire_via($name) [$tech findVia $name]
  if {$::wire_via($name) eq "NULL"} { error "sram wires: no via $name" }
  set ::via_boxes($name) {}
  foreach box [$::wire_via($name) getBoxes] {
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name eq "li1"} continue
    lappend ::via_boxes($name) [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc track_list {name axis} {
  set grid [[ord::get_db_block] findTrackGrid $::wire_layer($name)]
  if {$grid eq "NULL"} { error "sram wires: no tracks on $name" }
  return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}
set ::met2_x [track_list met2 x]
set ::met1_y [track_list met1 y]
set ::met3_y [track_list met3 y]
proc tracks_within {tracks low high} {
  set result {}
  foreach track [lrange $tracks [expr {max(0, [lsearch -sorted -integer -bisect $tracks $low])}] end] {
    if {$track > $high} break
    if {$track >= $low} { lappend result $track }
  }
  return $result
}
# Minimum length of a wire of default width that alone meets the layer's
# minimum area.
proc min_length {name} {
  set area [expr {[$::wire_layer($name) getArea] * 1e6}]
  expr {int(ceil($area / [$::wire_layer($name) getWidth] / 10.0)) * 10}
}

# Nets
set ::wire_nets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set edges [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr0|addr1|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == [$edges yMin]} {
      set side bottom
    } elseif {[$pin yMax] == [$edges yMax]} {
      set side top
    } else {
      continue
    }
    set layers [lsort -unique [lmap geometry [$iterm getGeometries] { [lindex $geometry 0] getName }]]
    if {$layers ne "met4"} { error "sram wires: [$iterm getName /] on $layers, not met4" }
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
    if {$driver eq "" || ![string match *u_last [[$driver getInst] getName]]} {
      error "sram wires: [$iterm getName /] is not driven by a pin driver"
    }
    lappend ::wire_nets [list $net $iterm $driver $side]
  }
}

# Shapes near the pins, in 4 um bins, each tagged with its owner.
set ::bin 4000
set ::wanted {}
foreach entry $::wire_nets {
  lassign $entry net iterm driver
  set box [$iterm getBBox]
  set cell [[$driver getInst] getBBox]
  for {set x [expr {(min([$box xMin], [$cell xMin]) - 3000) / $::bin}]} {$x <= (max([$box xMax], [$cell xMax]) + 3000) / $::bin} {incr x} {
    for {set y [expr {(min([$box yMin], [$cell yMin]) - 3000) / $::bin}]} {$y <= (max([$box yMax], [$cell yMax]) + 3000) / $::bin} {incr y} {
      dict set ::wanted $x,$y 1
    }
  }
}
array unset ::shapes
proc add_shape {owner name x1 y1 x2 y2} {
  if {![dict exists $::spacing $name]} return
  for {set x [expr {($x1 - 500) / $::bin}]} {$x <= ($x2 + 500) / $::bin} {incr x} {
    for {set y [expr {($y1 - 500) / $::bin}]} {$y <= ($y2 + 500) / $::bin} {incr y} {
      if {[dict exists $::wanted $x,$y]} { lappend ::shapes($name,$x,$y) [list $x1 $y1 $x2 $y2 $owner] }
    }
  }
}
proc add_via {owner boxes x y} {
  foreach box $boxes {
    lassign $box name x1 y1 x2 y2
    add_shape $owner $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

set own {}
foreach entry $::wire_nets { dict set own [[lindex $entry 0] getName] 1 }
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          add_shape fixed [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          continue
        }
        set definition [$box getTechVia]
        if {$definition eq "NULL"} { set definition [$box getBlockVia] }
        add_via fixed [box_list [$definition getBoxes]] {*}[$box getViaXY]
      }
    }
    continue
  }
  if {[$net getWire] eq "NULL" || [dict exists $own [$net getName]]} continue
  foreach shape [wire_shapes $net] { add_shape [list wire [$net getName]] {*}$shape }
}
# Instance pins and obstructions on met1 and above: the macros' pins, rings
# and obstructions, and any cell that has metal of its own.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set near 0
  for {set x [expr {([$box xMin] - 500) / $::bin}]} {!$near && $x <= ([$box xMax] + 500) / $::bin} {incr x} {
    for {set y [expr {([$box yMin] - 500) / $::bin}]} {$y <= ([$box yMax] + 500) / $::bin} {incr y} {
      if {[dict exists $::wanted $x,$y]} { set near 1; break }
    }
  }
  if {!$near} continue
  foreach iterm [$inst getITerms] {
    set iterm_net [$iterm getNet]
    set owner [expr {$iterm_net eq "NULL" || [$iterm_net isSpecial] ? "fixed" : [list pin [$iterm_net getName]]}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry geometry_layer rect
      if {[$geometry_layer getName] in {li1 mcon}} continue
      add_shape $owner [$geometry_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  # Obstructions in the master's frame, mirrored as placed.
  lassign [$inst getOrigin] origin_x origin_y
  set orient [$inst getOrient]
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] in {li1 mcon}} continue
    if {$orient ni {R0 MX MY R180}} { error "sram wires: [$inst getName] placed $orient" }
    set x1 [$obstruction xMin]; set x2 [$obstruction xMax]; set y1 [$obstruction yMin]; set y2 [$obstruction yMax]
    if {$orient in {MY R180}} { lassign [list [expr {-$x2}] [expr {-$x1}]] x1 x2 }
    if {$orient in {MX R180}} { lassign [list [expr {-$y2}] [expr {-$y1}]] y1 y2 }
    add_shape fixed [[$obstruction getTechLayer] getName] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] \
      [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]
  }
}

# Shapes of one candidate item. A wire item holds its centre line and the
# extension at each end.
proc pieces {item} {
  if {[lindex $item 0] eq "rect"} {
    return [list [lrange $item 1 end]]
  }
  if {[lindex $item 0] eq "via"} {
    lassign $item kind name x y
    return [lmap box $::via_boxes($name) {
      lassign $box layer_name x1 y1 x2 y2
      list $layer_name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }]
  }
  lassign $item kind name x1 y1 x2 y2 start_ext end_ext
  set half [expr {[$::wire_layer($name) getWidth] / 2}]
  if {$x1 == $x2} {
    if {$y1 <= $y2} {
      return [list [list $name [expr {$x1 - $half}] [expr {$y1 - $start_ext}] [expr {$x1 + $half}] [expr {$y2 + $end_ext}]]]
    }
    return [list [list $name [expr {$x1 - $half}] [expr {$y2 - $end_ext}] [expr {$x1 + $half}] [expr {$y1 + $start_ext}]]]
  }
  if {$x1 <= $x2} {
    return [list [list $name [expr {$x1 - $start_ext}] [expr {$y1 - $half}] [expr {$x2 + $end_ext}] [expr {$y1 + $half}]]]
  }
  list [list $name [expr {$x2 - $end_ext}] [expr {$y1 - $half}] [expr {$x1 + $start_ext}] [expr {$y1 + $half}]]
}

# Owners of the shapes too close to a candidate: signal nets whose wires would
# have to go, or "fixed" when anything else is in the way.
proc blockers {net_name items} {
  set found {}
  foreach item $items {
    foreach piece [pieces $item] {
      lassign $piece name x1 y1 x2 y2
      set limit [dict get $::spacing $name]
      for {set x [expr {($x1 - 500) / $::bin}]} {$x <= ($x2 + 500) / $::bin} {incr x} {
        for {set y [expr {($y1 - 500) / $::bin}]} {$y <= ($y2 + 500) / $::bin} {incr y} {
          if {![info exists ::shapes($name,$x,$y)]} continue
          foreach shape $::shapes($name,$x,$y) {
            lassign $shape a1 b1 a2 b2 owner
            lassign $owner kind owner_net
            if {$owner_net eq $net_name || [dict exists $found $owner_net]} continue
            if {$kind eq "wire" && [dict exists $::released $owner_net]} continue
            set needed $limit
            if {[dict exists $::wide_spacing $name] && min($a2 - $a1, $b2 - $b1) >= 3000} {
              set needed [dict get $::wide_spacing $name]
            }
            set dx [expr {max(0, $a1 - $x2, $x1 - $a2)}]
            set dy [expr {max(0, $b1 - $y2, $y1 - $b2)}]
            if {$dx * $dx + $dy * $dy >= $needed * $needed} continue
            if {$kind ne "wire" || $::sram_wires_mode ne "routed"} { return fixed }
            dict set found $owner_net 1
          }
        }
      }
    }
  }
  dict keys $found
}

# True if the rectangle lies inside the union of the rectangles, sampled on a
# 17 nm grid and at its edges.
proc covered {x1 y1 x2 y2 rects} {
  for {set x $x1} {$x <= $x2} {incr x [expr {min(17, max(1, $x2 - $x))}]} {
    for {set y $y1} {$y <= $y2} {incr y [expr {min(17, max(1, $y2 - $y))}]} {
      set inside 0
      foreach rect $rects {
        lassign $rect a1 b1 a2 b2
        if {$x >= $a1 && $x <= $a2 && $y >= $b1 && $y <= $b2} { set inside 1; break }
      }
      if {!$inside} { return 0 }
      if {$y == $y2} break
    }
    if {$x == $x2} break
  }
  return 1
}

# True if two shapes of one net on one layer leave a gap narrower than the
# layer's spacing that the net's other shapes do not fill.
proc own_gap {shapes} {
  set by_layer {}
  foreach shape $shapes { dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end] }
  dict for {name boxes} $by_layer {
    if {![dict exists $::spacing $name]} continue
    set limit [dict get $::spacing $name]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] a1 b1 a2 b2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] c1 d1 c2 d2
        set dx [expr {max(0, $a1 - $c2, $c1 - $a2)}]
        set dy [expr {max(0, $b1 - $d2, $d1 - $b2)}]
        if {$dx == 0 && $dy == 0} continue
        if {$dx * $dx + $dy * $dy >= $limit * $limit} continue
        if {$dx > 0 && $dy > 0} { return 1 }
        if {$dx > 0} {
          set bridge [list [expr {min($a2, $c2)}] [expr {max($b1, $d1)}] [expr {max($a1, $c1)}] [expr {min($b2, $d2)}]]
        } else {
          set bridge [list [expr {max($a1, $c1)}] [expr {min($b2, $d2)}] [expr {min($a2, $c2)}] [expr {max($b1, $d1)}]]
        }
        if {![covered {*}$bridge $boxes]} { return 1 }
      }
    }
  }
  return 0
}

proc pad_of {via name} {
  foreach box $::via_boxes($via) {
    if {[lindex $box 0] eq $name} { return $box }
  }
  error "sram wires: $via has no $name"
}

# Candidates of one net, least capacitance first. The contact sits on a met1
# track and a met2 track where the li1 of Y holds the whole contact. met2 runs
# to a met3 track outside the macro, up to the last one before its edge or
# 1.4 um the other way, met3 to the pin's column and met4 into the pin, to the
# first met3 track at least a half width inside it. A second-row inverter
# thus crosses the first row on met2, which couples less than met4 beside the
# neighbouring pins. Where the two via pads on
# met3 leave a gap under the layer's spacing, a patch as tall as the pads fills
# it, and a short met3 piece is extended to the layer's minimum area. Each um
# counts 0.15 fF on met2 and met3 and 0.25 fF on met4, as fitted to route-7's
# extracted pin nets; met4 beside the neighbouring pins' met4 couples most.
proc candidates {iterm driver side} {
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry geometry_layer rect
    lappend pin_shapes [list [$geometry_layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  set half4 [expr {[$::wire_layer(met4) getWidth] / 2}]
  lassign [pad_of M2M3_PR met3] - - - lower_x lower_y
  lassign [pad_of M3M4_PR met3] - - - upper_x upper_y
  set pad3 [expr {max($lower_y, $upper_y)}]
  if {$side eq "bottom"} {
    set end_y [lindex [tracks_within $::met3_y [expr {[$pin yMin] + $half4}] [$pin yMax]] 0]
    set edge_limit [expr {[$pin yMin] - $pad3}]
  } else {
    set end_y [lindex [tracks_within $::met3_y [$pin yMin] [expr {[$pin yMax] - $half4}]] end]
    set edge_limit [expr {[$pin yMax] + $pad3}]
  }
  if {$end_y eq ""} { error "sram wires: no end inside [$iterm getName /]" }
  set bars {}
  foreach geometry [$driver getGeometries] {
    lassign $geometry geometry_layer rect
    if {[$geometry_layer getName] eq "li1"} { lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] }
  }
  set cell [[$driver getInst] getBBox]
  set min3 [min_length met3]
  set half3 [expr {[$::wire_layer(met3) getWidth] / 2}]
  set spacing3 [dict get $::spacing met3]
  set result {}
  foreach contact_x [tracks_within $::met2_x [$cell xMin] [$cell xMax]] {
    set span [expr {abs($pin_x - $contact_x)}]
    if {!$span} continue
    foreach contact_y [tracks_within $::met1_y [$cell yMin] [$cell yMax]] {
      if {![covered [expr {$contact_x - 85}] [expr {$contact_y - 85}] [expr {$contact_x + 85}] [expr {$contact_y + 85}] $bars]} continue
      if {$side eq "bottom"} {
        set wire_tracks [tracks_within $::met3_y [expr {$contact_y - 1400}] $edge_limit]
      } else {
        set wire_tracks [tracks_within $::met3_y $edge_limit [expr {$contact_y + 1400}]]
      }
      foreach wire_y $wire_tracks {
        set extension [expr {max($half3, ($min3 - $span + 1) / 2)}]
        set extension [expr {(($extension + 4) / 5) * 5}]
        set items [list [list via L1M1_PR_MR $contact_x $contact_y] [list via M1M2_PR $contact_x $contact_y] \
          [list wire met2 $contact_x $contact_y $contact_x $wire_y 0 0] [list via M2M3_PR $contact_x $wire_y] \
          [list wire met3 $contact_x $wire_y $pin_x $wire_y $extension $extension]]
        set gap [expr {$span - $lower_x - $upper_x}]
        if {$gap > 0 && $gap < $spacing3} {
          lappend items [list rect met3 [expr {min($contact_x, $pin_x)}] [expr {$wire_y - $pad3}] \
            [expr {max($contact_x, $pin_x)}] [expr {$wire_y + $pad3}]]
        }
        lappend items [list via M3M4_PR $pin_x $wire_y] [list wire met4 $pin_x $wire_y $pin_x $end_y $half4 0]
        set shapes $pin_shapes
        foreach item $items { lappend shapes {*}[pieces $item] }
        if {[own_gap $shapes]} continue
        set cost [expr {15 * abs($wire_y - $contact_y) + 15 * $span + 25 * abs($end_y - $wire_y)}]
        lappend result [list $cost $items]
      }
    }
  }
  lsort -integer -index 0 $result
}

# Wire of one candidate, each segment and via a path of its own, every via on
# an end point of a segment, as the router writes them.
proc draw {net items} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    if {[lindex $item 0] eq "rect"} {
      # Follows its wire, whose end point the rectangle counts from.
      lassign $item kind name x1 y1 x2 y2
      $encoder addRect [expr {$x1 - $last_x}] [expr {$y1 - $last_y}] [expr {$x2 - $last_x}] [expr {$y2 - $last_y}]
      continue
    }
    if {[lindex $item 0] eq "via"} {
      lassign $item kind name x y
      $encoder newPath [$::wire_via($name) getBottomLayer] $::sram_wires_type
      $encoder addPoint $x $y
      $encoder addTechVia $::wire_via($name)
    } else {
      lassign $item kind name x1 y1 x2 y2 start_ext end_ext
      $encoder newPath $::wire_layer($name) $::sram_wires_type
      set half [expr {[$::wire_layer($name) getWidth] / 2}]
      if {$start_ext == $half} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $start_ext }
      if {$end_ext == $half} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $end_ext }
      set last_x $x2
      set last_y $y2
    }
  }
  $encoder end
}

# WIRES
# Nets are taken from the one with the nearest contact, so that the first
# row keeps the contacts under its pins and a second-row inverter crosses it
# on met2 between them.
set ::released {}
set ::sram_wires {}
set skipped {}
set total 0
set highest 0
set order [lsort -integer -increasing -index 0 [lmap entry $::wire_nets {
  lassign $entry net iterm driver
  set pin [$iterm getBBox]
  set cell [[$driver getInst] getBBox]
  list [expr {max(0, [$pin yMin] - [$cell yMax], [$cell yMin] - [$pin yMax])}] $entry
}]]
foreach pair $order {
  lassign [lindex $pair 1] net iterm driver side
  set name [$net getName]
  set chosen ""
  foreach candidate [candidates $iterm $driver $side] {
    lassign $candidate cost items
    set in_way [blockers $name $items]
    if {$in_way eq "fixed"} continue
    set chosen $items
    break
  }
  if {$chosen eq ""} {
    lappend skipped $name
    continue
  }
  foreach other $in_way {
    set other_net [$block findNet $other]
    odb::dbWire_destroy [$other_net getWire]
    dict set ::released $other 1
  }
  draw $net $chosen
  set drawn {}
  foreach item $chosen {
    foreach piece [pieces $item] {
      add_shape [list drawn $name] {*}$piece
      if {[lindex $item 0] ne "rect"} { lappend drawn $piece }
    }
  }
  dict set ::sram_wires $name $drawn
  incr total $cost
  set highest [expr {max($highest, $cost)}]
}
puts [format "sram wires: %d of %d met4 pin nets drawn, %.2f fF of wire estimated on average, %.2f fF at most, %d other nets released" \
  [dict size $::sram_wires] [llength $::wire_nets] [expr {$total / 1e5 / max(1, [dict size $::sram_wires])}] \
  [expr {$highest / 1e5}] [dict size $::released]]
foreach name $skipped { puts "sram wires: no legal wire for $name, left to the router" }
