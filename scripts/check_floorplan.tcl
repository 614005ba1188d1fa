source flow/scripts/settings.tcl

set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc box {object} {
  set rect [$object getBBox]
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc rect_list {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# side of a macro that holds its signal pins
proc pin_side {inst} {
  lassign [box $inst] x1 y1 x2 y2
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box $iterm] px1 py1 px2 py2
    set low [expr {min($low, $py1)}]
    set high [expr {max($high, $py2)}]
  }
  if {$high <= $y1 + 1.0} {
    return down
  }
  if {$low >= $y2 - 1.0} {
    return up
  }
  return mixed
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc clock_port {inst} {
  global clock_gate_master
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] eq $clock_gate_master} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_buffer $cell]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# scan data inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
  global scan_out_port
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$current getBTerms] {
      if {[string match "$scan_out_port\\\[*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[is_buffer $cell]} {
        set output [$cell findITerm X]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# size and signal pins of an abstract: {width height {{name x1 y1 x2 y2} ...}}
proc view_pins {lef_file} {
  set pins {}
  set name ""
  set view [open $lef_file]
  foreach line [split [read $view] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      continue
    }
    if {[regexp {^\s*PIN (\S+)} $line -> name]} {
      set signal 1
    } elseif {[regexp {^\s*USE (POWER|GROUND)} $line]} {
      set signal 0
    } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      if {$signal} {
        lappend pins [list $name $x1 $y1 $x2 $y2]
      }
      set name ""
    }
  }
  close $view
  return [list $width $height $pins]
}

# pin names by edge, in order along it
proc edge_order {outline} {
  lassign $outline width height pins
  set places {}
  foreach pin $pins {
    lassign $pin name x1 y1 x2 y2
    if {$x1 <= 0.01} {
      dict lappend places west [list $name $y1]
    } elseif {$x2 >= $width - 0.01} {
      dict lappend places east [list $name $y1]
    } elseif {$y2 >= $height - 0.01} {
      dict lappend places north [list $name $x1]
    } else {
      dict lappend places south [list $name $x1]
    }
  }
  set order {}
  dict for {edge list} $places {
    dict set order $edge [lmap place [lsort -real -index 1 $list] {lindex $place 0}]
  }
  return $order
}

proc run_checks {} {
  global build_dir target_utilization utilization_tolerance core_aspect aspect_tolerance
  global macro_halo ingress_channel cal_lower_channel cal_upper_channel
  global band_master cal_master table_master sram_masters scan_masters scan_chains
  global scan_in_port scan_out_port signal_min_layer signal_max_layer chip_layers row_height site_width
  global sync_first_stage

  set odb_file [env_or ODB $build_dir/4_place.odb]
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [rect_list [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  lassign [rect_list [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]

  # outline
  set aspect [expr {$core_width / $core_height}]
  result [near $aspect $core_aspect [expr {$core_aspect * $aspect_tolerance}]] core_aspect \
    [format "%.3f (%.1f x %.1f um), target %.2f within %.0f%%" $aspect $core_width $core_height \
      $core_aspect [expr {100 * $aspect_tolerance}]]

  # Starting utilization counts the cells of the netlist as synthesized:
  # scan flops at the area of the flop they replaced, and nothing that the
  # resizer added.
  set plain_of [dict create]
  dict for {plain scan} $scan_masters {
    if {![dict exists $plain_of $scan]} {
      dict set plain_of $scan $plain
    }
  }
  set netlist_area 0.0
  set placed_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] eq "TIMING"} {
      continue
    }
    if {[dict exists $plain_of [$master getName]]} {
      set twin [[ord::get_db] findMaster [dict get $plain_of [$master getName]]]
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set netlist_area [expr {$netlist_area + $area}]
  }
  set core_area [expr {$core_width * $core_height}]
  set start [expr {($netlist_area + $macro_area) / $core_area}]
  result [near $start $target_utilization $utilization_tolerance] start_utilization \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% +/- %.0f" [expr {100 * $start}] \
      $netlist_area $macro_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
  puts [format "INFO placed_utilization: %.1f%% (cells %.0f um2)" \
    [expr {100 * ($placed_area + $macro_area) / $core_area}] $placed_area]

  # macros
  set band [lsort -real -index 1 [lmap inst [insts_of_master $band_master] {list $inst [lindex [box $inst] 1]}]]
  set cal [lsort -real -index 1 [lmap inst [insts_of_master $cal_master] {list $inst [lindex [box $inst] 1]}]]
  set table [insts_of_master $table_master]
  result [expr {[llength $band] == 2 && [llength $cal] == 3 && [llength $table] == 1}] macro_count \
    "[llength $band] x $band_master, [llength $cal] x $cal_master, [llength $table] x $table_master"

  set lower [lindex $band 0 0]
  set upper [lindex $band 1 0]
  set ingress [expr {[lindex [box $upper] 1] - [lindex [box $lower] 3]}]
  result [expr {[lindex [box $lower] 0] <= $core_x1 + $site_width && [lindex [box $upper] 0] <= $core_x1 + $site_width}] \
    band_west "band buffers at x [lindex [box $lower] 0] and [lindex [box $upper] 0], core edge $core_x1"
  result [expr {[$lower getOrient] eq "MX" && [pin_side $lower] eq "up" && [$upper getOrient] eq "R0" && [pin_side $upper] eq "down"}] \
    band_orientation "lower [$lower getOrient] pins [pin_side $lower], upper [$upper getOrient] pins [pin_side $upper]"
  result [near $ingress $ingress_channel [expr {0.1 * $ingress_channel}]] ingress_channel \
    [format "%.1f um, target %.0f" $ingress $ingress_channel]
  set middle [expr {($core_y1 + $core_y2) / 2.0}]
  set ingress_middle [expr {([lindex [box $upper] 1] + [lindex [box $lower] 3]) / 2.0}]
  result [near $ingress_middle $middle [expr {0.05 * $core_height}]] ingress_height \
    [format "channel centre %.1f um, core centre %.1f" $ingress_middle $middle]

  set table_inst [lindex $table 0]
  lassign [box $table_inst] tx1 ty1 tx2 ty2
  set table_centre [expr {($tx1 + $tx2) / 2.0}]
  result [expr {$ty2 >= $core_y2 - $row_height && [near $table_centre [expr {($core_x1 + $core_x2) / 2.0}] [expr {0.05 * $core_width}]]}] \
    table_north_centre [format "top %.1f (core %.1f), centre x %.1f (core %.1f)" $ty2 $core_y2 $table_centre [expr {($core_x1 + $core_x2) / 2.0}]]
  result [expr {[$table_inst getOrient] eq "R0" && [pin_side $table_inst] eq "down"}] table_orientation \
    "[$table_inst getOrient] pins [pin_side $table_inst]"

  lassign [lmap entry $cal {lindex $entry 0}] cal_low cal_mid cal_top
  set east 1
  foreach inst [list $cal_low $cal_mid $cal_top] {
    if {[lindex [box $inst] 2] < $core_x2 - $site_width} {
      set east 0
    }
  }
  result $east cal_east "right edges [lmap inst [list $cal_low $cal_mid $cal_top] {lindex [box $inst] 2}], core edge $core_x2"
  result [expr {[$cal_low getOrient] eq "MX" && [pin_side $cal_low] eq "up" && [$cal_mid getOrient] eq "R0" && [pin_side $cal_mid] eq "down" && [$cal_top getOrient] eq "R0" && [pin_side $cal_top] eq "down"}] \
    cal_orientation "lowest [$cal_low getOrient] pins [pin_side $cal_low], middle [$cal_mid getOrient] pins [pin_side $cal_mid], top [$cal_top getOrient] pins [pin_side $cal_top]"
  set lower_channel [expr {[lindex [box $cal_mid] 1] - [lindex [box $cal_low] 3]}]
  set upper_channel [expr {[lindex [box $cal_top] 1] - [lindex [box $cal_mid] 3]}]
  result [near $lower_channel $cal_lower_channel [expr {0.1 * $cal_lower_channel}]] cal_lower_channel \
    [format "%.1f um, target %.0f" $lower_channel $cal_lower_channel]
  result [near $upper_channel $cal_upper_channel [expr {0.1 * $cal_upper_channel}]] cal_upper_channel \
    [format "%.1f um, target %.0f" $upper_channel $cal_upper_channel]

  # keep-outs: no standard cell within the halo of a macro
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend cells [list [$inst getName] {*}[box $inst]]
    }
  }
  set macros [concat [lmap entry $band {lindex $entry 0}] [lmap entry $cal {lindex $entry 0}] $table]
  foreach macro $macros {
    lassign [box $macro] mx1 my1 mx2 my2
    set closest 1e9
    set offender ""
    foreach cell $cells {
      lassign $cell name x1 y1 x2 y2
      set dx [expr {max(0.0, max($mx1 - $x2, $x1 - $mx2))}]
      set dy [expr {max(0.0, max($my1 - $y2, $y1 - $my2))}]
      set distance [expr {max($dx, $dy)}]
      if {$distance < $closest} {
        set closest $distance
        set offender $name
      }
    }
    result [expr {$closest >= $macro_halo - 0.001}] "halo [$macro getName]" \
      [format "nearest cell %.2f um (%s), keep-out %.0f" $closest $offender $macro_halo]
  }

  # ports by edge, and their layers
  set ingress_low [lindex [box $lower] 3]
  set ingress_high [lindex [box $upper] 1]
  set below_band [lindex [box $lower] 1]
  set pix_low [lindex [box $cal_low] 3]
  set pix_high [lindex [box $cal_mid] 1]
  set sides [list \
    afe_in_* [list west $ingress_low $ingress_high] \
    afe_row_* [list west $die_y1 $below_band] \
    afe_col_* [list west $die_y1 $below_band] \
    pix_* [list east $pix_low $pix_high] \
    ahb_* [list north $die_x1 $die_x2] \
    scan_* [list north $die_x1 $die_x2] \
    core_clk [list north $die_x1 $die_x2] \
    hclk [list north $die_x1 $die_x2] \
    core_rst_n [list north $die_x1 $die_x2] \
    hresetn [list north $die_x1 $die_x2]]
  set min_level [[$tech findLayer $signal_min_layer] getRoutingLevel]
  set counts [dict create]
  set misplaced {}
  set wrong_layer {}
  set unmatched {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
            lappend wrong_layer "$name on [[$shape getTechLayer] getName]"
          }
        }
      }
      continue
    }
    set rule ""
    dict for {pattern where} $sides {
      if {[string match $pattern $name]} {
        set rule $where
        dict incr counts $pattern
        break
      }
    }
    if {$rule eq ""} {
      lappend unmatched $name
      continue
    }
    lassign $rule edge low high
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "$name unplaced"
      continue
    }
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        set layer [$shape getTechLayer]
        set level [$layer getRoutingLevel]
        if {$level < 2 || $level > [[$tech findLayer Metal5] getRoutingLevel]} {
          lappend wrong_layer "$name on [$layer getName]"
        }
        lassign [rect_list $shape] x1 y1 x2 y2
        set ok [switch $edge {
          west {expr {$x1 <= $die_x1 + 0.01 && $y1 >= $low && $y2 <= $high}}
          east {expr {$x2 >= $die_x2 - 0.01 && $y1 >= $low && $y2 <= $high}}
          north {expr {$y2 >= $die_y2 - 0.01 && $x1 >= $low && $x2 <= $high}}
        }]
        if {!$ok} {
          lappend misplaced [format "%s at %.1f,%.1f (%s)" $name $x1 $y1 $edge]
        }
      }
    }
  }
  dict for {pattern where} $sides {
    set count [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
    puts [format "INFO ports %s: %d on the %s edge" $pattern $count [lindex $where 0]]
  }
  result [expr {[llength $misplaced] == 0 && [llength $unmatched] == 0}] port_edges \
    [expr {[llength $misplaced] + [llength $unmatched] == 0 ? "every port on its edge" : "[lrange [concat $misplaced $unmatched] 0 9]"}]
  result [expr {[llength $wrong_layer] == 0}] port_layers \
    [expr {[llength $wrong_layer] == 0 ? "signal pins on Metal2 to Metal5, supply pins on TopMetal1" : [lrange $wrong_layer 0 9]}]

  # pin order along each edge, against the abstract that the release keeps
  if {[info exists ::pin_order_view] && $::pin_order_view ne ""} {
    set view_order [edge_order [view_pins $::pin_order_view]]
    set layout_pins {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
      }
      set shape [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      lappend layout_pins [list [$bterm getName] {*}[rect_list $shape]]
    }
    set layout_order [edge_order [list $die_x2 $die_y2 $layout_pins]]
    set moved {}
    foreach edge {west east north south} {
      set expected [expr {[dict exists $view_order $edge] ? [dict get $view_order $edge] : {}}]
      set found [expr {[dict exists $layout_order $edge] ? [dict get $layout_order $edge] : {}}]
      if {$expected ne $found} {
        lappend moved "$edge ([llength $found] pins, [llength $expected] in the abstract)"
      }
    }
    result [expr {[llength $moved] == 0}] port_order \
      [expr {[llength $moved] == 0 ? "every edge in the order of [file tail $::pin_order_view]" : "order differs on $moved"}]
  }

  # routing layers
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set low_level [[$tech findLayer $signal_min_layer] getRoutingLevel]
  set high_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
  result [expr {$low_level >= 1 && $high_level <= $top_level}] signal_layers \
    "$signal_min_layer to $signal_max_layer, allowed Metal1 to Metal5"
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
  result [expr {$high_wires == 0}] signal_wires "$high_wires signal wire shapes above Metal5"
  set chip_shapes 0
  foreach layer_name $chip_layers {
    set layer [$tech findLayer $layer_name]
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
            incr chip_shapes
          }
        }
      }
    }
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer} {
        incr chip_shapes
      }
    }
  }
  result [expr {$chip_shapes == 0}] chip_layers "$chip_shapes shapes on $chip_layers"

  # scan chains
  set scan_cells [dict values $scan_masters]
  set unchained [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] >= 0} {
      dict set unchained [$inst getName] 1
    }
  }
  set chains_by_clock [dict create]
  dict for {clock indices} $scan_chains {
    foreach index $indices {
      set in_port [$block findBTerm "$scan_in_port\[$index\]"]
      set out_name "$scan_out_port\[$index\]"
      if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        result 0 "scan chain $index" "$scan_in_port\[$index\] drives nothing"
        continue
      }
      set net [$in_port getNet]
      set order {}
      set clocks {}
      set problem ""
      while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
          set problem "[llength $loads] scan loads after [llength $order] flops"
          break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
          if {[$load getName] ne $out_name} {
            set problem "ends on [$load getName]"
          }
          break
        }
        set cell [$load getInst]
        if {![dict exists $unchained [$cell getName]]} {
          set problem "[$cell getName] twice or not a scan flop"
          break
        }
        dict unset unchained [$cell getName]
        lappend order $cell
        set cell_clock [clock_port $cell]
        if {[lsearch -exact $clocks $cell_clock] < 0} {
          lappend clocks $cell_clock
        }
        set net [[$cell findITerm Q] getNet]
        if {$net eq "NULL"} {
          set problem "[$cell getName] has no output net"
          break
        }
      }
      if {$problem eq "" && [llength $order] == 0} {
        set problem "no flops"
      }
      if {$problem eq "" && [llength $clocks] != 1} {
        set problem "mixes clocks $clocks"
      }
      if {$problem eq "" && [lindex $clocks 0] ne $clock} {
        set problem "on [lindex $clocks 0], planned on $clock"
      }
      if {$problem eq "" && [string match $sync_first_stage [[lindex $order end] getName]]} {
        set problem "ends on the first synchronizer stage [[lindex $order end] getName]"
      }
      if {$problem eq ""} {
        dict lappend chains_by_clock $clock $index
        result 1 "scan chain $index" "[llength $order] flops on $clock, last [[lindex $order end] getName]"
      } else {
        result 0 "scan chain $index" $problem
      }
    }
  }
  dict for {clock indices} $scan_chains {
    set found [expr {[dict exists $chains_by_clock $clock] ? [llength [dict get $chains_by_clock $clock]] : 0}]
    result [expr {$found == [llength $indices]}] "scan chains on $clock" "$found of [llength $indices]"
  }
  result [expr {[dict size $unchained] == 0}] scan_coverage \
    "[dict size $unchained] scan flops on no chain [lrange [dict keys $unchained] 0 4]"
}

if {[catch {run_checks} message]} {
  puts "FAIL check_floorplan: cannot complete: $message"
  exit 1
}
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
