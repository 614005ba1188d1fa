# A net that only loses pins keeps its wiring less the branches that led to
# them, since routing it again with every neighbour held can leave a spacing
# violation at pins that its old wiring reached cleanly.

proc pin_shapes {iterm} {
  set shapes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend shapes [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  return $shapes
}

proc shapes_touch {shapes_a shapes_b} {
  foreach shape_a $shapes_a {
    lassign $shape_a layer_a box_a
    lassign $box_a ax1 ay1 ax2 ay2
    foreach shape_b $shapes_b {
      lassign $shape_b layer_b box_b
      lassign $box_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# The wire as paths, each a list of items and the shapes that they draw.
# Returns {} for a wire with junctions, which is routed again instead.
proc wire_paths {net} {
  global tech
  set decoder [odb::dbWireDecoder]
  set wire [$net getWire]
  $decoder begin $wire
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rectangles $index
    }
  }
  set paths {}
  set items {}
  set shapes {}
  set layer ""
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_END_DECODE} {
      if {[llength $items] > 0} {
        lappend paths [list $items $shapes]
      }
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      set layer [[$decoder getLayer] getName]
      set items [list [list path $layer [$decoder getWireType]]]
      set shapes {}
      set last {}
      continue
    }
    switch -- $opcode \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$opcode == $odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set extension ""
          lappend items [list point $x $y]
        } else {
          lassign [$decoder getPoint_ext] x y extension
          lappend items [list point $x $y $extension]
        }
        set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
        if {[llength $last] == 0} {
          lappend shapes [list $layer [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]]
        } else {
          lassign $last lx ly
          lappend shapes [list $layer [list [expr {min($x, $lx) - $half}] [expr {min($y, $ly) - $half}] \
            [expr {max($x, $lx) + $half}] [expr {max($y, $ly) + $half}]]]
        }
        set last [list $x $y]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        lappend items [list techvia [$via getName]]
        lassign $last x y
        foreach box [$via getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
        }
        set layer [[$via getTopLayer] getName]
      } \
      $odb::dbWireDecoder_RECT {
        set rectangles [lassign $rectangles index]
        set offsets [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        lappend items [list rect {*}$offsets]
        lassign $last x y
        lassign $offsets dx1 dy1 dx2 dy2
        lappend shapes [list $layer [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM {
      } \
      default {
        return {}
      }
  }
  return $paths
}

# Returns the number of paths removed, or -1 where the net cannot be trimmed.
proc trim_wire {net lost_shapes} {
  global tech
  if {[$net getWire] eq "NULL"} {
    return -1
  }
  set paths [wire_paths $net]
  if {[llength $paths] == 0} {
    return -1
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_shapes $iterm]
  }

  # dangling paths go, one end at a time, until every path left joins two
  # others or reaches a pin that stays
  set kept [lsearch -all [lrepeat [llength $paths] 1] 1]
  set changed 1
  while {$changed} {
    set changed 0
    foreach index $kept {
      set shapes [lindex $paths $index 1]
      set on_pin 0
      foreach pin $pins {
        if {[shapes_touch $shapes $pin]} {
          set on_pin 1
          break
        }
      }
      if {$on_pin} {
        continue
      }
      set neighbours 0
      foreach other $kept {
        if {$other != $index && [shapes_touch $shapes [lindex $paths $other 1]]} {
          incr neighbours
        }
      }
      if {$neighbours <= 1} {
        set kept [lsearch -all -inline -not -exact $kept $index]
        set changed 1
      }
    }
  }
  foreach index $kept {
    if {[shapes_touch [lindex $paths $index 1] $lost_shapes]} {
      return -1
    }
  }

  # the kept paths, encoded as they were
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach index $kept {
    foreach item [lindex $paths $index 0] {
      switch -- [lindex $item 0] {
        path {
          $encoder newPath [$tech findLayer [lindex $item 1]] [lindex $item 2]
        }
        point {
          if {[llength $item] == 4} {
            $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3]
          } else {
            $encoder addPoint [lindex $item 1] [lindex $item 2]
          }
        }
        techvia {
          $encoder addTechVia [$tech findVia [lindex $item 1]]
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
      }
    }
  }
  $encoder end
  return [expr {[llength $paths] - [llength $kept]}]
}
