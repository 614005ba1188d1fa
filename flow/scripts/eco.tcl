source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/incremental_route.tcl
source flow/scripts/drv_misses.tcl
set ::clock_tree_built 1

# the early branches are brought up to no later than the insertion target
# (slow corner, with the 5% late derate)
set eco_insertion_ceiling 2.7

# The parasitics are read before the constraints, as sign-off reads them,
# because the port budgets are timed against the register nearest the
# tree's mean arrival at the time that the constraints are read
# (at_mean_arrival). Read the other way round, release 1.5's ECO timed the
# afe_ inputs against u_ingress.beat_band_reg and read +0.062 ns of hold at
# u_ingress.beat_data[21]_reg, where sign-off, against
# u_monitor.sequences[382]_reg, read +0.015 ns.
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
set_thread_count $thread_count
read_libraries
read_db $build_dir/$input.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}
read_sdc $sdc_file
source $rc_file
set_routing_layers -signal $signal_min_layer-$signal_max_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
file mkdir $report_dir

# Clock tree cells unchanged since the state given, which a release can
# keep in place through legalization (lock_clock_tree in its settings), so
# that the tree's routed wires stay as they are.
proc steady_clock_cells {before} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst getFirstOutput]
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
        && [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
      lappend found [list $inst [$inst getPlacementStatus]]
    }
  }
  return $found
}

# One round of buffers and hold repair, after any early branches were given
# smaller buffers, then the touched nets are routed again. A macro input, the clock pin too, gets a buffer beside it, and any
# other net one beside its driver, which then sees a short wire.
proc eco_round {before macro_inputs driven {removed {}} {hold 1}} {
  global block drive_buffer pad_sites fill_masters route_thread_count hold_margin setup_margin

  remove_fillers
  incremental_route_grid
  global_route -start_incremental
  foreach name $removed {
    remove_delay_buffer [$block findInst $name]
  }
  dict for {name iterm} $macro_inputs {
    insert_buffer -buffer_cell $drive_buffer -load_pins [sta_pin $name] \
      -location [beside $iterm] -buffer_name eco_macro -net_name eco_macro
  }
  dict for {name net} $driven {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        insert_buffer -buffer_cell $drive_buffer -net [get_nets $name] \
          -location [beside $iterm] -buffer_name eco_drive -net_name eco_drive
      }
    }
  }
  if {$hold} {
    # setup first, since the tree's changes and the moved clock gates move
    # register clocks after the repair stage has met it
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal -verbose
  }
  set_placement_padding -global -left $pad_sites -right $pad_sites
  set locked {}
  if {[info exists ::lock_clock_tree] && $::lock_clock_tree} {
    set locked [steady_clock_cells $before]
    foreach cell $locked {
      [lindex $cell 0] setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach cell $locked {
    [lindex $cell 0] setPlacementStatus [lindex $cell 1]
  }
  check_placement -verbose

  set rerouted [reroute_changed_cells $before 5_eco]
  puts "eco: $rerouted nets rerouted"
  filler_placement $fill_masters
  check_placement
  global_connect
}

# Early branches. A buffer of the clock tree that clocks a register more
# than the skew target ahead of the latest register, and none in the later
# half of that window, is replaced by the largest smaller buffer that
# clocks them within the target, or else by the smallest one that keeps
# them no later than the latest register and the slew at its loads within
# the tree's target. Branches are taken from the
# largest down, so a gate's whole subtree is delayed at its root before its
# leaves are, and every branch is judged on the timing after the changes
# before it, since a smaller buffer also unloads its driver and makes its
# siblings earlier. The extracted parasitics of the buffer's nets stay
# valid for the judgement, because the wires are unchanged until the round
# reroutes them. Arrivals here carry the 5% late derate of the
# constraints, so the target of 0.5 ns is about 0.48 ns without it.
set eco_skew_target 0.5

proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc slow_arrivals {pin_names clock} {
  sta::worst_slack_cmd max
  return [lmap name $pin_names {dict get [clock_arrival [sta_pin $name]] $clock slow}]
}

proc load_slew {buffer} {
  set worst 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Register clock pins below a tree buffer, through buffers and clock gates:
# {pins macros}, where macros counts the macro clock pins below, whose lead
# must not move.
proc branch_registers {buffer} {
  global cts_buffers
  set pins {}
  set macros 0
  foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[lsearch -exact $cts_buffers [$master getName]] >= 0 || [$inst findITerm GCLK] ne "NULL"} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lassign [branch_registers $inst] below below_macros
        lappend pins {*}$below
        incr macros $below_macros
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$inst getName]/CLK
    }
  }
  return [list $pins $macros]
}

# slow-corner arrival of each register clock pin, by plain name
proc slow_times {by_corner} {
  set times {}
  dict for {name time} [dict get $by_corner slow] {
    dict set times [string map {\\ ""} $name] $time
  }
  return $times
}

# Tree buffers of the given sizes with registers of the list below them and
# no macro: {buffer count pins}
proc tree_branches {times sizes} {
  global block
  set branches {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $sizes [[$inst getMaster] getName]] < 0
        || [$inst getFirstOutput] eq "NULL" || [[$inst getFirstOutput] getNet] eq "NULL"} {
      continue
    }
    lassign [branch_registers $inst] below macros
    set pins {}
    foreach name $below {
      set name [string map {\\ ""} $name]
      if {[dict exists $times $name]} {
        lappend pins $name
      }
    }
    if {$macros == 0 && [llength $pins] > 0} {
      lappend branches [list $inst [llength $pins] $pins]
    }
  }
  return $branches
}

proc delay_early_branches {round apply} {
  global block cts_buffers cts_slew_target eco_skew_target report_dir
  set log [open $report_dir/5_eco_skew_round$round.rpt w]
  puts $log [format "%-44s %9s %-14s %-14s %9s %9s %9s" buffer registers was now first_ns last_ns target_ns]
  set changed 0
  dict for {clock by_corner} [register_arrivals] {
    set times [slow_times $by_corner]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    # a late leaf past the insertion target does not delay the whole tree
    set latest [expr {min($latest, $::eco_insertion_ceiling)}]
    set floor [expr {$latest - $eco_skew_target}]

    set branches [tree_branches $times [lrange $cts_buffers 1 end]]

    foreach branch [lsort -integer -decreasing -index 1 $branches] {
      lassign $branch buffer count pins
      set arrivals [slow_arrivals $pins $clock]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      if {$first >= $floor || $last > $latest - 0.5 * $eco_skew_target} {
        continue
      }
      set original [[$buffer getMaster] getName]
      set cell [get_cells -quiet [$buffer getName]]
      if {$cell eq ""} {
        set cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
      }
      set kept $original
      set kept_first $first
      set kept_last $last
      foreach size [lreverse [lrange $cts_buffers 0 [expr {[lsearch -exact $cts_buffers $original] - 1}]]] {
        replace_cell $cell $size
        set arrivals [slow_arrivals $pins $clock]
        if {[tcl::mathfunc::max {*}$arrivals] > $latest || [load_slew $buffer] > $cts_slew_target} {
          break
        }
        set kept $size
        set kept_first [tcl::mathfunc::min {*}$arrivals]
        set kept_last [tcl::mathfunc::max {*}$arrivals]
        if {$kept_first >= $floor} {
          break
        }
      }
      if {$kept ne $original} {
        incr changed
        puts $log [format "%-44s %9d %-14s %-14s %9.3f %9.3f %9.3f" [$buffer getName] $count $original $kept \
          $kept_first $kept_last $floor]
      }
      replace_cell $cell [expr {$apply ? $kept : $original}]
    }
  }
  close $log
  sta::worst_slack_cmd max
  return $changed
}

# Late branches, for a release whose settings ask for them. A buffer of the
# clock tree that clocks a register more than the skew target after the
# earliest register, and none in the earlier half of that window, is
# replaced by the smallest larger buffer that clocks them within the target,
# or else by the one that clocks them earliest, as long as none of them gets
# ahead of the earliest register. The placement parasitics that the tree's
# trim works with can understate a long leaf wire behind a small buffer,
# and only the routed layout shows it.
proc speed_late_branches {round apply} {
  global block cts_buffers eco_skew_target report_dir
  set log [open $report_dir/5_eco_late_round$round.rpt w]
  puts $log [format "%-44s %9s %-14s %-14s %9s %9s %9s" buffer registers was now first_ns last_ns target_ns]
  set changed 0
  dict for {clock by_corner} [register_arrivals] {
    set times [slow_times $by_corner]
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set ceiling [expr {$earliest + $eco_skew_target}]

    set branches [tree_branches $times $cts_buffers]

    foreach branch [lsort -integer -decreasing -index 1 $branches] {
      lassign $branch buffer count pins
      set arrivals [slow_arrivals $pins $clock]
      set first [tcl::mathfunc::min {*}$arrivals]
      set last [tcl::mathfunc::max {*}$arrivals]
      if {$last <= $ceiling || $first < $earliest + 0.5 * $eco_skew_target} {
        continue
      }
      set original [[$buffer getMaster] getName]
      set cell [sta_cell [$buffer getName]]
      set kept $original
      set kept_first $first
      set kept_last $last
      foreach size [lrange $cts_buffers [expr {[lsearch -exact $cts_buffers $original] + 1}] end] {
        replace_cell $cell $size
        set arrivals [slow_arrivals $pins $clock]
        if {[tcl::mathfunc::min {*}$arrivals] < $earliest || [tcl::mathfunc::max {*}$arrivals] >= $kept_last} {
          break
        }
        set kept $size
        set kept_first [tcl::mathfunc::min {*}$arrivals]
        set kept_last [tcl::mathfunc::max {*}$arrivals]
        if {$kept_last <= $ceiling} {
          break
        }
      }
      if {$kept ne $original} {
        incr changed
        puts $log [format "%-44s %9d %-14s %-14s %9.3f %9.3f %9.3f" [$buffer getName] $count $original $kept \
          $kept_first $kept_last $ceiling]
      }
      replace_cell $cell [expr {$apply ? $kept : $original}]
    }
  }
  close $log
  sta::worst_slack_cmd max
  return $changed
}

# A delay buffer of the tree leaves the chain: its load joins its input net,
# whose wire is routed again.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  if {[$input getWire] ne "NULL"} {
    odb::dbWire_destroy [$input getWire]
  }
}

# Delay buffers at the root of a late branch, which the tree put there to
# balance it against the placement parasitics. Each leaves the chain while
# the branch's latest register is later than the skew target after the
# earliest one and its earliest register stays behind the earliest one, the
# buffer's own delay counted as the gain. Returns the names.
proc late_delay_buffers {round} {
  global block eco_skew_target report_dir
  set log [open $report_dir/5_eco_delays_round$round.rpt w]
  puts $log [format "%-36s %9s %9s %9s %9s %9s" buffer first_ns last_ns delay_ns shift_ns target_ns]
  set removed {}
  dict for {clock by_corner} [register_arrivals] {
    set times [slow_times $by_corner]
    set earliest [tcl::mathfunc::min {*}[dict values $times]]
    set ceiling [expr {$earliest + $eco_skew_target}]
    set gains {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
        continue
      }
      lassign [branch_registers $inst] below macros
      set pins [lmap name $below {
        set name [string map {\\ ""} $name]
        expr {[dict exists $times $name] ? $name : [continue]}
      }]
      if {$macros > 0 || [llength $pins] == 0} {
        continue
      }
      set arrivals [lmap name $pins {dict get $times $name}]
      set delay [expr {[dict get [clock_arrival [sta_pin [$inst getName]/X]] $clock slow]
        - [dict get [clock_arrival [sta_pin [$inst getName]/A]] $clock slow]}]
      lappend gains [list [$inst getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $delay \
        [join [lsort $pins] " "]]
    }

    # buffers of one chain share their registers, so the gain adds up
    set shifts {}
    foreach gain [lsort -real -decreasing -index 3 $gains] {
      lassign $gain name first last delay pins
      set shift [expr {[dict exists $shifts $pins] ? [dict get $shifts $pins] : 0.0}]
      if {$last - $shift <= $ceiling || $first - $shift - $delay < $earliest} {
        continue
      }
      dict set shifts $pins [expr {$shift + $delay}]
      lappend removed $name
      puts $log [format "%-36s %9.3f %9.3f %9.3f %9.3f %9.3f" $name $first $last $delay [expr {$shift + $delay}] $ceiling]
    }
  }
  close $log
  return $removed
}

proc sta_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  }
  return $cell
}

# A rerouted net can move next to another and raise its load, so each
# round is judged again on an extraction of its own, in a session of its
# own, because extract_parasitics drops the router's patches from the
# database that it reads.
set before [cell_states]
lassign [drv_misses 1] macro_inputs driven
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_drv_round$round.rpt
# Clock gates. A gate that placement left far from the root buffer of its
# subtree drives a long wire from its small output, and routed around a
# macro such a wire read 0.62 ns where the tree had estimated 0.30 ns. A
# tree buffer that a gate alone drives from more than 60 um away is moved
# beside the gate, so that the buffer drives the long wire. The gate stays
# by its enable logic, since moving it took its enable net across a macro
# where the router left shorts. A macro's gate drives the macro pin and is
# left as it is.
set eco_gate_distance 60

proc move_far_roots {round apply} {
  global block cts_buffers eco_gate_distance report_dir
  set log [open $report_dir/5_eco_gates_round$round.rpt w]
  puts $log [format "%-44s %-44s %11s" gate root distance_um]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[$output getNet] getITerms] {
      expr {[$iterm getInst] eq $inst ? [continue] : [$iterm getInst]}
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set root [lindex $loads 0]
    if {[lsearch -exact $cts_buffers [[$root getMaster] getName]] < 0} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$root getLocation] root_x root_y
    set distance [expr {(abs($x - $root_x) + abs($y - $root_y)) / double($units)}]
    if {$distance <= $eco_gate_distance} {
      continue
    }
    incr moved
    puts $log [format "%-44s %-44s %11.1f" [$inst getName] [$root getName] $distance]
    if {$apply} {
      $root setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
    }
  }
  close $log
  return $moved
}

# Early registers. A register still more than the skew target and a margin
# of 0.03 ns ahead of the latest one once the branches are sized gets a small
# buffer in front of its clock pin, and a second one when it is more than
# 0.1 ns short. The margin keeps a round from buffering registers that the
# round before left a few picoseconds under the floor: one run buffered 19
# such registers in its third round.
set eco_early_margin 0.03
proc delay_early_registers {round apply} {
  global block eco_skew_target report_dir
  set log [open $report_dir/5_eco_early_round$round.rpt w]
  puts $log [format "%-60s %9s %9s %7s" pin arrival_ns floor_ns buffers]
  set delayed 0
  dict for {clock by_corner} [register_arrivals] {
    set times [slow_times $by_corner]
    set latest [expr {min([tcl::mathfunc::max {*}[dict values $times]], $::eco_insertion_ceiling)}]
    set floor [expr {$latest - $eco_skew_target}]
    dict for {name time} $times {
      if {$time >= $floor - $::eco_early_margin} {
        continue
      }
      set buffers [expr {$floor - $time > 0.1 ? 2 : 1}]
      incr delayed
      puts $log [format "%-60s %9.3f %9.3f %7d" $name $time $floor $buffers]
      if {!$apply} {
        continue
      }
      set instance_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set inst [$block findInst [string map {[ \\[ ] \\]} $instance_name]]
      set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
      for {set count 0} {$count < $buffers} {incr count} {
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta_pin $name] -location [beside $iterm] \
          -buffer_name eco_skew -net_name eco_skew
      }
    }
  }
  close $log
  sta::worst_slack_cmd max
  return $delayed
}

set gates_moved [move_far_roots $round [expr {$round <= $eco_rounds}]]
# A release can name a script of its own (ECO_SLEWS in its make targets)
# whose mend_clock_pin_slews {round apply} mends slow register clock pins
# and returns the changes that it made, or would make.
set slews_mended 0
if {[env_or ECO_SLEWS ""] ne ""} {
  source $::env(ECO_SLEWS)
  set slews_mended [mend_clock_pin_slews $round [expr {$round <= $eco_rounds}]]
}

set late_branches 0
set late_delays {}
set eco_late_branches [expr {[info exists eco_late_branches] && $eco_late_branches}]
if {$eco_late_branches} {
  set late_delays [late_delay_buffers $round]
  if {[llength $late_delays] == 0} {
    set late_branches [speed_late_branches $round [expr {$round <= $eco_rounds}]]
  }
}

# the early branches and registers are judged once the roots are beside
# their gates and the late branches have their delay buffers and sizes
set early_branches 0
set early_registers 0
if {$gates_moved == 0 && $slews_mended == 0 && [llength $late_delays] == 0 && $late_branches == 0} {
  set early_branches [delay_early_branches $round [expr {$round <= $eco_rounds}]]
  set early_registers [delay_early_registers $round [expr {$round <= $eco_rounds}]]
}

# Hold at the fast corner is signed off at 0.05 ns, and the rerouting of
# the repair stage can take a few picoseconds from what that stage repaired
# to 0.06 ns. An endpoint under 0.055 ns on the extracted parasitics starts
# a round, which repairs every endpoint under 0.06 ns again.
set eco_hold_target 0.055
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_target]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/5_eco_hold_round$round.rpt

set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/5_eco_setup_round$round.rpt

dict for {clock by_corner} [register_arrivals] {
  set times [dict values [dict get $by_corner slow]]
  puts [format "eco: %s registers from %.3f to %.3f ns at the slow corner, with the 5%% late derate" $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set misses [expr {[dict size $macro_inputs] + [dict size $driven] + $hold_misses + $early_branches + $late_branches
  + [llength $late_delays] + $setup_misses + $gates_moved + $slews_mended + $early_registers}]
if {$misses == 0 || $round > $eco_rounds} {
  puts "eco: done after [expr {$round - 1}] rounds, $misses pins, nets, hold or setup endpoints or early branches left"
  write_route_summary 5_eco
} else {
  puts "eco: round $round, [dict size $macro_inputs] macro pins and [dict size $driven] nets over a limit,\
 $hold_misses endpoints under $eco_hold_target ns of hold slack, $early_branches early branches given smaller buffers"
  if {$gates_moved > 0} {
    puts "eco: round $round, $gates_moved root buffers moved beside the clock gate that drives them"
  }
  if {$slews_mended > 0} {
    puts "eco: round $round, $slews_mended leaf buffers moved or register clock pins buffered for their slew"
  }
  if {$early_registers > 0} {
    puts "eco: round $round, $early_registers early registers given buffers in front of their clock pins"
  }
  puts "eco: round $round, $setup_misses endpoints under 0 ns of setup slack"
  if {$eco_late_branches} {
    puts "eco: round $round, [llength $late_delays] delay buffers taken from late branches ($late_delays),\
 $late_branches late branches given larger buffers"
  }
  # A release whose settings ask for it (eco_clock_alone) changes only the
  # tree in a round that changes the tree, so that the reroute takes up only
  # the tree's nets, and repairs hold in the rounds after it, on the
  # arrivals of the new tree.
  set clock_changes [expr {$early_branches + $late_branches + [llength $late_delays] + $gates_moved + $slews_mended
    + $early_registers}]
  if {[info exists eco_clock_alone] && $eco_clock_alone && $clock_changes > 0} {
    puts "eco: round $round changes only the clock tree"
    eco_round $before {} {} $late_delays 0
  } else {
    eco_round $before $macro_inputs $driven $late_delays
  }
}
write_db $build_dir/5_4_eco.odb
