source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
file mkdir $report_dir

# tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# The tree builder puts its root in the middle of the sinks and leaves the
# port driver with the wire from the north edge, about 1 mm, so each root
# gets a buffer beside its pin.
set core_top [um [[$block getCoreArea] yMax]]
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  insert_buffer -buffer_cell $cts_root_buffer -net $port -location [list $x [expr {$core_top - 2 * $row_height}]] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_pin
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc slow_arrival {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [dict get [clock_arrival [get_pins $name]] core_clk slow]
}

proc by_x {a b} {
  return [expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}]
}

# Where a branch point falls short of the buffer distance, the tree builder
# joins two levels, and the buffer above them drives sixteen loads against
# the fanout limit of 8. Each such buffer is cloned in place, and the clone
# takes the eastern loads, so no branch gets deeper.
foreach buffer [$block getInsts] {
  if {![string match clkbuf_* [$buffer getName]]} {
    continue
  }
  set output [[$buffer findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $max_fanout} {
    continue
  }
  set loads [lsort -command by_x $loads]
  set input [[$buffer findITerm A] getNet]
  for {set first $max_fanout; set k 1} {$first < [llength $loads]} {incr first $max_fanout; incr k} {
    set clone [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_clone$k]
    $clone setLocation {*}[$buffer getLocation]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect $input
    set net [odb::dbNet_create $block [$output getName]_clone$k]
    $net setSigType CLOCK
    [$clone findITerm X] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "cts: [$buffer getName] split over [llength $loads] loads"
}

# the nets from a gate's clock input up to the root, with the buffers that
# feed that gate alone and so die when it leaves them
proc upstream_nets {net} {
  set nets {}
  set dying {}
  set alone 1
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
      break
    }
    if {$alone && [load_count $net] == 1} {
      lappend dying [$driver getInst]
    } else {
      set alone 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $nets $dying]
}

# A macro's clock gate goes beside the macro's clock pin. The gate is the
# weakest driver in the tree, and across the macro its wire broke the pin's
# slew limit once routed.
foreach master $sram_masters {
  foreach macro [insts_of_master $master] {
    set clock_pin [$macro findITerm A_CLK]
    lassign [beside $clock_pin] x y
    [[driver_of [$clock_pin getNet]] getInst] setLocation [dbu $x] [dbu $y]
  }
}
estimate_parasitics -placement

# The macros' hold on their inputs is longer than a flop's clock to output,
# so each macro clock gate is moved up the tree, past the delay buffers that
# the tree builder put in to balance it, until its macro runs the set time
# ahead of the flops.
set flop_mean [mean [dict values [dict get [register_arrivals] core_clk slow]]]
set advance_log [open $report_dir/4_cts_macro_clock.rpt w]
puts $advance_log [format "%-28s %-36s %10s %10s" gate tree_net was_ahead_ns estimate_ns]
foreach master $sram_masters {
  foreach macro [insts_of_master $master] {
    set gate [[driver_of [[$macro findITerm A_CLK] getNet]] getInst]
    set gate_clock [$gate findITerm CLK]
    set macro_time [slow_arrival [$macro findITerm A_CLK]]
    set gate_time [slow_arrival $gate_clock]
    set target [expr {$gate_time - ($macro_time - ($flop_mean - $macro_clock_advance))}]

    lassign [upstream_nets [$gate_clock getNet]] nets dying
    set best [lindex $nets 0]
    set best_time $gate_time
    for {set k 1} {$k < [llength $nets]} {incr k} {
      set net [lindex $nets $k]
      if {[driver_of $net] eq "NULL"} {
        break
      }
      set below [[driver_of [lindex $nets [expr {$k - 1}]]] getInst]
      set loads [expr {[load_count $net] + ([lsearch -exact $dying $below] < 0)}]
      if {$loads > $max_fanout} {
        continue
      }
      set time [slow_arrival [driver_of $net]]
      if {abs($time - $target) < abs($best_time - $target)} {
        set best $net
        set best_time $time
      }
    }

    set old_net [$gate_clock getNet]
    if {$best ne $old_net} {
      $gate_clock disconnect
      $gate_clock connect $best
      set net $old_net
      while {$net ne $best && [load_count $net] == 0} {
        set buffer [[driver_of $net] getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
      }
    }
    puts $advance_log [format "%-28s %-36s %10.3f %10.3f" [$gate getName] [$best getName] \
      [expr {$flop_mean - $macro_time}] [expr {$flop_mean - $macro_time + $gate_time - $best_time}]]
  }
}
close $advance_log

set_placement_padding -global -left $pad_sites -right $pad_sites
detailed_placement
estimate_parasitics -placement

# The tree builder uses its strongest buffer everywhere, for its delay
# buffers too. Above the clock gates the tree runs at idle, where it took
# three quarters of the idle power, so each buffer above the gates is
# made as small as the spread, insertion delay, macro lead and slew allow.
proc tree_state {} {
  global sram_masters
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set state {}
  dict for {clock by_corner} $arrivals {
    set times [dict values [dict get $by_corner slow]]
    dict set state $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  foreach master $sram_masters {
    foreach macro [insts_of_master $master] {
      set mean_time [lindex [dict get $state core_clk] 2]
      dict set state [$macro getName] [expr {$mean_time - [slow_arrival [$macro findITerm A_CLK]]}]
    }
  }
  return $state
}

proc load_slew {buffer} {
  set worst 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# The latest register may not get later than before the trim. Placement
# parasitics overstate the long wires of the strong buffers, so on the
# routed layout a trimmed branch of small buffers loses about 0.05 ns of
# its estimate and an untrimmed one 0.2 to 0.3 ns. A trim up to an
# insertion target of 2.5 ns took the register skew from 0.477 ns here to
# 0.571 ns extracted.
proc tree_allows {state buffer start_state start_slew} {
  global cts_spread_target cts_slew_target
  dict for {name value} $state {
    set start [dict get $start_state $name]
    if {[llength $value] == 3} {
      lassign $value low high
      lassign $start start_low start_high
      if {$high - $low > max($cts_spread_target, $start_high - $start_low) || $high > $start_high} {
        return 0
      }
    } elseif {$value < $start - 0.05} {
      return 0
    }
  }
  return [expr {[load_slew $buffer] <= max($cts_slew_target, $start_slew)}]
}

set above_gates {}
set queue {}
foreach clock [all_clocks] {
  lappend queue [[$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]] getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[$iterm isInputSignal] && [is_tree_buffer $inst] && [$output getNet] ne "NULL"} {
      if {![string match *_pin_buffer* [$inst getName]]} {
        lappend above_gates $inst
      }
      lappend queue [$output getNet]
    }
  }
}

set start_state [tree_state]
dict for {clock times} [dict filter $start_state script {name value} {expr {[llength $value] == 3}}] {
  puts [format "cts: %s registers from %.3f to %.3f ns before the trim" $clock {*}[lrange $times 0 1]]
}
set trim_log [open $report_dir/4_cts_trim.rpt w]
puts $trim_log [format "%-36s %-14s %-14s" buffer was now]
foreach buffer [lreverse $above_gates] {
  set original [[$buffer getMaster] getName]
  set kept $original
  set start_slew [load_slew $buffer]
  set cell [get_cells -quiet [$buffer getName]]
  if {$cell eq ""} {
    set cell [get_cells [string map {[ \\[ ] \\]} [$buffer getName]]]
  }
  foreach size [lrange $cts_buffers 0 [expr {[lsearch -exact $cts_buffers $original] - 1}]] {
    replace_cell $cell $size
    if {[tree_allows [tree_state] $buffer $start_state $start_slew]} {
      set kept $size
      break
    }
  }
  if {$kept eq $original} {
    replace_cell $cell $original
  }
  if {$kept ne $original} {
    puts $trim_log [format "%-36s %-14s %-14s" [$buffer getName] $original $kept]
  }
}
close $trim_log
set end_state [tree_state]
dict for {clock times} [dict filter $end_state script {name value} {expr {[llength $value] == 3}}] {
  puts [format "cts: %s registers from %.3f to %.3f ns after the trim" $clock {*}[lrange $times 0 1]]
}

write_clock_report $report_dir/4_cts_tree.rpt
report_clock_latency -scenes slow > $report_dir/4_cts_latency_slow.rpt
report_clock_latency -scenes fast > $report_dir/4_cts_latency_fast.rpt

write_db $build_dir/4_1_cts.odb
