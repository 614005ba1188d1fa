source flow/scripts/settings.tcl
source flow/park_clip/hold.tcl
set_thread_count $thread_count
file mkdir $report_dir
read_lefs
set base_def [env_or BASE_DEF $build_dir/10_0_base.def]
write_scratch_def $base_def $build_dir/10_0_access.def
read_def $build_dir/10_0_access.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# tie nets free and bare, every other net held
set free {}
foreach net [$block getNets] {
  if {[regexp {^spare_c[0-9]+_(low|high)[0-9]+$} [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set free [$net getName] 1
  }
}
puts "access: [hold_wiring $free] nets held, [dict size $free] tie nets free"

# Open outputs get a scratch net each, so that the router's access pattern
# covers them as well.
set spare_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "access_[$inst getName]_[[$iterm getMTerm] getName]"]
    }
    lappend spare_pins $iterm
  }
}
puts "access: [llength $spare_pins] spare pins"

set_routing_layers -signal $signal_min_layer-$signal_max_layer
pin_access

# The router's pin access checks a point against the cell's own shapes
# only, once for each class of equal cells, so it cannot see the held
# wiring. Each candidate via on a pin is therefore checked here against the
# held shapes: its pads and cut at the layers' minimum spacing, and a way
# out on Metal2 (north or south) or up through Via2.
set access_via [$tech findVia Via1_YY]
set escape_via [$tech findVia Via2_YX]
set escape_length [dbu 0.5]
set bin_size [dbu 5.0]
set checked_layers {Metal1 Via1 Metal2 Via2 Metal3}
foreach name $checked_layers {
  set spacing($name) [[$tech findLayer $name] getSpacing]
}
set metal2_width [[$tech findLayer Metal2] getWidth]
puts "access: spacing [lmap name $checked_layers {um $spacing($name)}] um on $checked_layers"

proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $shapes
}

# bins around the spares
set spare_bins {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $bin_size) / $bin_size}]} {$bx <= ([$box xMax] + $bin_size) / $bin_size} {incr bx} {
    for {set by [expr {([$box yMin] - $bin_size) / $bin_size}]} {$by <= ([$box yMax] + $bin_size) / $bin_size} {incr by} {
      dict set spare_bins $bx,$by 1
    }
  }
}

# held shapes in those bins
set held_shapes {}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set shapes [via_shapes $via {*}[$box getViaXY]]
      } else {
        set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ni $checked_layers} {
          continue
        }
        for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
          for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            if {[dict exists $spare_bins $bx,$by]} {
              dict lappend held_shapes $layer,$bx,$by [list $x1 $y1 $x2 $y2]
              incr kept
            }
          }
        }
      }
    }
  }
}
puts "access: $kept held shapes near the spares"

proc blocked {layer x1 y1 x2 y2} {
  global held_shapes bin_size spacing
  set space $spacing($layer)
  set x1 [expr {$x1 - $space}]
  set y1 [expr {$y1 - $space}]
  set x2 [expr {$x2 + $space}]
  set y2 [expr {$y2 + $space}]
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      if {![dict exists $held_shapes $layer,$bx,$by]} {
        continue
      }
      foreach shape [dict get $held_shapes $layer,$bx,$by] {
        lassign $shape hx1 hy1 hx2 hy2
        if {$x1 < $hx2 && $hx1 < $x2 && $y1 < $hy2 && $hy1 < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

proc free_point {x y} {
  global access_via escape_via escape_length metal2_width
  foreach shape [via_shapes $access_via $x $y] {
    if {[blocked {*}$shape]} {
      return 0
    }
  }
  set half [expr {$metal2_width / 2}]
  if {![blocked Metal2 [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $escape_length}]]
      || ![blocked Metal2 [expr {$x - $half}] [expr {$y - $escape_length}] [expr {$x + $half}] $y]} {
    return 1
  }
  foreach shape [via_shapes $escape_via $x $y] {
    if {[blocked {*}$shape]} {
      return 0
    }
  }
  return 1
}

# candidate points: Metal2 tracks and the shape's centre across, Metal1
# tracks and the centre along
set track_x [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]
set track_y [[$block findTrackGrid [$tech findLayer Metal1]] getGridY]
set cut_box [lindex [lsearch -index 0 -inline -all [via_shapes $access_via 0 0] Via1] 0]
lassign $cut_box cut_layer cut_x1 cut_y1 cut_x2 cut_y2

proc candidates {tracks low high} {
  set found [list [expr {($low + $high) / 2}]]
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend found $track
    }
  }
  return [lsort -integer -unique $found]
}

set table [open $report_dir/10_0_access.txt w]
puts $table [format "%-28s %-8s %13s %13s" instance pin access_points router_points]
set rows {}
set blocked_pins 0
foreach iterm $spare_pins {
  set points {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} {
      continue
    }
    set xs [candidates $track_x [expr {[$rect xMin] - $cut_x1}] [expr {[$rect xMax] - $cut_x2}]]
    set ys [candidates $track_y [expr {[$rect yMin] - $cut_y1}] [expr {[$rect yMax] - $cut_y2}]]
    if {[$rect xMax] - [$rect xMin] < $cut_x2 - $cut_x1 || [$rect yMax] - [$rect yMin] < $cut_y2 - $cut_y1} {
      continue
    }
    foreach x $xs {
      foreach y $ys {
        if {[free_point $x $y]} {
          dict set points $x,$y 1
        }
      }
    }
  }
  set count [dict size $points]
  if {$count == 0} {
    incr blocked_pins
  }
  lappend rows [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count \
    [llength [$iterm getPrefAccessPoints]]]
}
foreach row [lsort -index 0 [lsort -index 1 $rows]] {
  puts $table [format "%-28s %-8s %13d %13d" {*}$row]
}
close $table
file delete $build_dir/10_0_access.def
puts "access: $blocked_pins of [llength $spare_pins] spare pins have no free access point"
