source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/park_clip/hold.tcl
set ::clock_tree_built 1
set started [clock seconds]
load_stage $build_dir/10_0_base.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $report_dir $build_dir/logs
source $build_dir/10_0_binding.tcl

proc edit_error {edit message} {
  utl::error FLW 120 "binding edit {$edit}: $message"
}

# binding edits
set changed {}
foreach edit $binding_edits {
  lassign $edit action inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    edit_error $edit "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
    edit_error $edit "no signal pin $pin_name"
  }
  set old_net [$iterm getNet]
  switch -- $action {
    disconnect {
      if {$old_net eq "NULL"} {
        edit_error $edit "pin is not connected"
      }
      dict set changed [$old_net getName] $old_net
      $iterm disconnect
    }
    connect {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      } elseif {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        edit_error $edit "$net_name is not a signal net"
      }
      if {$old_net ne "NULL" && $old_net ne $net} {
        dict set changed [$old_net getName] $old_net
          $iterm disconnect
      }
      $iterm connect $net
      dict set changed $net_name $net
    }
    default {
      edit_error $edit "unknown action $action"
    }
  }
}
set changed [dict create {*}[lsort -stride 2 -index 0 $changed]]
puts "route: [llength $binding_edits] edits, [dict size $changed] changed nets"

# a net left with one pin needs no wiring and is not routed
set bare {}
dict for {name net} $changed {
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    dict set bare $name 1
  }
}
puts "route: [dict size $bare] nets left with one pin lose their wiring"
set free [dict filter $changed script {name net} {expr {![dict exists $bare $name]}}]

set names [open $build_dir/10_1_changed.txt w]
puts $names [join [dict keys $free] "\n"]
close $names
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

# scratch session
write_def $build_dir/10_1_patched.def
write_scratch_def $build_dir/10_1_patched.def $build_dir/10_1_scratch.def
file delete $build_dir/10_1_patched.def
set scratch_started [clock seconds]
puts "route: scratch session, log in $build_dir/logs/10_1_route_held.log"
exec openroad -no_init -exit flow/park_clip/route_held.tcl >& $build_dir/logs/10_1_route_held.log
set scratch_seconds [expr {[clock seconds] - $scratch_started}]
puts "route: scratch session took $scratch_seconds s"

# Only the changed nets' wires are copied from the scratch database, by
# decoding and encoding them again, since a DEF read back would encode every
# net anew.
proc copy_wire {source target} {
  global block tech
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [$source getWire]
  $decoder begin $wire

  # The decoder gives no rectangle to Tcl, so patches are read from the raw
  # data, where each one is opcode 14 followed by its four offsets.
  set rectangles {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend rectangles $index
    }
  }
  $encoder begin [odb::dbWire_create $target]
  set junctions {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPath $layer [$decoder getWireType]
      } \
      $odb::dbWireDecoder_JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      } \
      $odb::dbWireDecoder_SHORT {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
      } \
      $odb::dbWireDecoder_VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer [$decoder getWireType]
      } \
      $odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y extension
        dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } \
      $odb::dbWireDecoder_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addVia [block_via [$decoder getVia]]]
      } \
      $odb::dbWireDecoder_RECT {
        set rectangles [lassign $rectangles index]
        $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
      } \
      $odb::dbWireDecoder_ITERM {
        set source_iterm [$decoder getITerm]
        set inst [$block findInst [[$source_iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$source_iterm getMTerm] getName]]
      } \
      $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } \
      default {
        utl::error FLW 121 "[$target getName]: wire opcode $opcode is not copied"
      }
  }
  $encoder end
}

# A via that the router generated in the scratch block is made again in
# this one, under its own name.
proc block_via {source} {
  global block tech
  set via [$block findVia [$source getName]]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block [$source getName]]
  if {[$source hasParams]} {
    $via setViaParams [$source getViaParams]
  } else {
    foreach box [$source getBoxes] {
      odb::dbBox_create $via [$tech findLayer [[$box getTechLayer] getName]] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  puts "route: via [$source getName] created"
  return $via
}

# splice
set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $build_dir/10_1_scratch.odb
set scratch_block [[$scratch_db getChip] getBlock]
dict for {name net} $free {
  set source [$scratch_block findNet $name]
  if {$source eq "NULL"} {
    utl::error FLW 122 "$name is missing from the scratch database"
  }
  if {[$source getWire] ne "NULL"} {
    copy_wire $source $net
  }
}
odb::dbDatabase_destroy $scratch_db

# shapes of a net's pins and wire: {layer {x1 y1 x2 y2}} lists, one a node
proc net_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    set node {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend node [list [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
    lappend nodes $node
  }
  foreach bterm [$net getBTerms] {
    set node {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend node [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend nodes $node
  }
  set pins [llength $nodes]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          set node {}
          foreach box [$via getBoxes] {
            lappend node [list [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
          }
          lappend nodes $node
        } else {
          lappend nodes [list [list [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        }
      }
    }
  }
  return [list $pins $nodes]
}

proc touching {node_a node_b} {
  foreach shape_a $node_a {
    lassign $shape_a layer_a box_a
    lassign $box_a ax1 ay1 ax2 ay2
    foreach shape_b $node_b {
      lassign $shape_b layer_b box_b
      lassign $box_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

# Pins that the wire does not join to the first pin, found by flooding
# the touching shapes from it.
proc open_pins {net} {
  lassign [net_nodes $net] pins nodes
  if {$pins < 2} {
    return 0
  }
  set reached [dict create 0 1]
  set front {0}
  while {[llength $front] > 0} {
    set next {}
    foreach index $front {
      for {set other 0} {$other < [llength $nodes]} {incr other} {
        if {![dict exists $reached $other] && [touching [lindex $nodes $index] [lindex $nodes $other]]} {
          dict set reached $other 1
          lappend next $other
        }
      }
    }
    set front $next
  }
  set open 0
  for {set index 1} {$index < $pins} {incr index} {
    if {![dict exists $reached $index]} {
      incr open
    }
  }
  return $open
}

proc wire_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
    }
  }
  return [um $length]
}

set unrouted {}
set net_state {}
foreach net [dict values $changed] {
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set open [open_pins $net]
  if {$pins >= 2 && ([$net getWire] eq "NULL" || $open > 0)} {
    lappend unrouted [$net getName]
  }
  dict set net_state [$net getName] [list $pins $open [wire_length $net]]
}

# checks on the whole block
set antennas [check_antennas -report_file $report_dir/10_1_route_antennas.rpt]
check_placement
write_db $build_dir/10_1_route.tmp.odb

# Every wire of the database as written is compared with the start, from
# the raw wire data, so a net counts as changed for any difference at all.
proc wire_signature {net} {
  set signature {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
      lappend signature [$wire getOpcode $index] [$wire getData $index]
    }
  }
  foreach special_wire [$net getSWires] {
    lappend signature [$special_wire getWireType]
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend signature [$via getName] [$box getViaXY]
      } else {
        lappend signature [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lappend signature [lsort $pins]
  return $signature
}

proc read_database {file_name} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file_name
  return $db
}

set start_db [read_database $build_dir/10_0_base.odb]
set result_db [read_database $build_dir/10_1_route.tmp.odb]
set start_block [[$start_db getChip] getBlock]
set result_block [[$result_db getChip] getBlock]
set other_nets {}
foreach net [$result_block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    continue
  }
  set start_net [$start_block findNet $name]
  if {$start_net eq "NULL" || [wire_signature $start_net] ne [wire_signature $net]} {
    lappend other_nets $name
  }
}
foreach net [$start_block getNets] {
  if {[$result_block findNet [$net getName]] eq "NULL" && ![dict exists $changed [$net getName]]} {
    lappend other_nets [$net getName]
  }
}
set moved_cells {}
foreach inst [$start_block getInsts] {
  set result_inst [$result_block findInst [$inst getName]]
  if {$result_inst eq "NULL"
      || [$result_inst getLocation] ne [$inst getLocation]
      || [$result_inst getOrient] ne [$inst getOrient]
      || [$result_inst getPlacementStatus] ne [$inst getPlacementStatus]
      || [[$result_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    lappend moved_cells [$inst getName]
  }
}
set cell_change [expr {[llength [$result_block getInsts]] - [llength [$start_block getInsts]]}]
odb::dbDatabase_destroy $start_db
odb::dbDatabase_destroy $result_db

# report
set markers 0
if {[file exists $report_dir/10_1_route_drc.rpt]} {
  set drc [open $report_dir/10_1_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set report [open $report_dir/10_1_route.rpt w]
puts $report "changed_nets [dict size $changed]"
puts $report "bare_nets [dict size $bare]"
puts $report "router_violations $markers"
puts $report "antenna_violations $antennas"
puts $report "unrouted_nets [llength $unrouted]"
puts $report "other_nets_changed [llength $other_nets]"
puts $report "cells_changed [expr {[llength $moved_cells] + abs($cell_change)}]"
puts $report "scratch_seconds $scratch_seconds"
puts $report "seconds [expr {[clock seconds] - $started}]"
puts $report ""
puts $report [format "%-40s %5s %5s %10s" net pins open length_um]
dict for {name state} $net_state {
  puts $report [format "%-40s %5d %5d %10.1f" $name {*}$state]
}
foreach name $other_nets {
  puts $report "other net changed: $name"
}
foreach name $moved_cells {
  puts $report "cell changed: $name"
}
close $report
puts "route: [dict size $changed] changed nets, $markers router violations, $antennas antenna violations,\
  [llength $unrouted] unrouted, [llength $other_nets] other nets changed, [llength $moved_cells] cells changed"

if {$markers > 0 || $antennas > 0 || [llength $unrouted] > 0 || [llength $other_nets] > 0
    || [llength $moved_cells] > 0 || $cell_change != 0} {
  utl::error FLW 123 "metal-only route failed, see $report_dir/10_1_route.rpt"
}
file rename -force $build_dir/10_1_route.tmp.odb $build_dir/10_1_route.odb
