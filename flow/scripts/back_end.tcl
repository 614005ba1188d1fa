# latest arrival of the rising clock edge at a pin, in ns: {clock {corner time}}
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock prop)*" $tag]} {
      continue
    }
    set corner [lindex $tag 1]
    set clock [lindex $tag 3]
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

proc is_macro_pin {pin} {
  return [[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]
}

# register clock pins by clock and corner: {clock {corner {pin time ...}}}
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {[is_macro_pin $pin]} {
      continue
    }
    dict for {clock corners} [clock_arrival $pin] {
      dict for {corner time} $corners {
        dict set found $clock $corner [get_full_name $pin] $time
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion delay and spread of the flops' clock arrivals, and how far each
# macro clock pin runs ahead of the mean flop arrival of its clock
proc write_clock_report {file_name} {
  global corners
  set arrivals [register_arrivals]
  set report [open $file_name w]
  puts $report [format "%-8s %-9s %6s %9s %9s %9s %9s" clock corner flops min_ns mean_ns max_ns spread_ns]
  dict for {clock by_corner} $arrivals {
    foreach corner $corners {
      set times [dict values [dict get $by_corner $corner]]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $report [format "%-8s %-9s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
        $low [mean $times] $high [expr {$high - $low}]]
    }
  }
  puts $report ""
  puts $report [format "%-28s %-9s %10s %10s" macro_clock corner arrival_ns ahead_ns]
  foreach pin [all_registers -clock_pins] {
    if {![is_macro_pin $pin]} {
      continue
    }
    dict for {clock corners_of_pin} [clock_arrival $pin] {
      foreach corner $corners {
        set time [dict get $corners_of_pin $corner]
        set flops [dict values [dict get $arrivals $clock $corner]]
        puts $report [format "%-28s %-9s %10.3f %10.3f" [get_full_name $pin] $corner $time \
          [expr {[mean $flops] - $time}]]
      }
    }
  }
  close $report
}

# worst and total slack and failing endpoints, by corner and check
proc write_timing_report {file_name} {
  global corners
  set report [open $file_name w]
  puts $report [format "%-8s %-6s %9s %10s %8s" corner check wns_ns tns_ns failing]
  foreach corner $corners {
    foreach delay {max min} {
      set failing [find_timing_paths -path_delay $delay -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set wns ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
        set slack [get_property $path slack]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
      }
      puts $report [format "%-8s %-6s %9.3f %10.3f %8d" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $wns $tns [llength $failing]]
    }
  }
  close $report
}

proc count_masters {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Detailed routing on the layers of set_routing_layers, again with new
# diodes while a net breaks the antenna rule, because rerouted long nets can
# break it again.
proc route_with_antennas {stage} {
  global report_dir antenna_diode antenna_iterations antenna_ratio_margin
  set drc_file $report_dir/${stage}_drc.rpt
  file delete $drc_file
  detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
  for {set round 1} {$round < $antenna_iterations && [antenna_count $stage] > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
    check_placement
    detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
  }
}

proc antenna_count {stage} {
  return [check_antennas -report_file $::report_dir/${stage}_antennas.rpt]
}

proc write_route_summary {stage} {
  global report_dir antenna_diode
  set markers 0
  if {[file exists $report_dir/${stage}_drc.rpt]} {
    set report [open $report_dir/${stage}_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
  set summary [open $report_dir/${stage}_summary.rpt w]
  puts $summary "router_violations $markers"
  puts $summary "antenna_violations [antenna_count $stage]"
  puts $summary "antenna_diodes [count_masters $antenna_diode]"
  puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
  close $summary
}

# A pin beside which a buffer goes, outside the halo where the pin is on a
# macro: {x y}
proc beside {iterm} {
  global macro_halo row_height
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  if {[[$inst getMaster] isBlock]} {
    set macro_box [$inst getBBox]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[um [$macro_box yMin]] - $macro_halo - $row_height}]
    } else {
      set y [expr {[um [$macro_box yMax]] + $macro_halo}]
    }
  }
  return [list $x $y]
}

# SPEF of the routed layout at both timing corners, and at the typical one
# for power. adjust_rc scales the nominal extraction, not the last adjusted
# one.
proc write_parasitics {stage} {
  global rcx_rules rcx_cap_scale corners build_dir
  extract_parasitics -ext_model_file $rcx_rules
  foreach corner [concat $corners typ] {
    adjust_rc -res_factor 1.0 -cc_factor $rcx_cap_scale($corner) -gndc_factor $rcx_cap_scale($corner)
    write_spef $build_dir/${stage}_$corner.spef
  }
}

# every cell's place and master: {name {location master}}
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# The nets of cells that are new, moved or resized since the states given
# lose their wires, so that the incremental global route and the detailed
# router take them again. Returns the number of nets.
proc unroute_changed_cells {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}
