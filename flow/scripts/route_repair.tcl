source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/incremental_route.tcl
source flow/scripts/drv_misses.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_2_route.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_2_route_$corner.spef
}
file mkdir $report_dir
write_timing_report $report_dir/5_repair_unrepaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/5_repair_drv_unrepaired.rpt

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

set before [cell_states]

incremental_route_grid
global_route -start_incremental

# Slew and capacitance on the extracted parasitics. repair_design would
# split every net that the diodes took over eight loads, and it has no
# extracted values for the nets that it makes, so each net still over a
# limit gets a buffer instead. A macro input, whose slew limit is 0.6 ns, gets
# it beside its pin, and any other net beside its driver, which then sees a
# short wire. insert_buffer crashes when it has to name the buffer itself.
lassign [drv_misses 0] macro_inputs driven
dict for {name iterm} $macro_inputs {
  # a macro's bus pin is found by its plain name, a register's by the
  # escaped one
  set load [get_pins -quiet $name]
  if {$load eq ""} {
    set load [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  insert_buffer -buffer_cell $macro_pin_buffer -load_pins $load \
    -location [beside $iterm] -buffer_name macro_input -net_name macro_input
}
dict for {name net} $driven {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $drive_buffer -net [get_nets $name] \
        -location [beside $iterm] -buffer_name drive -net_name drive
    }
  }
}
puts "route repair: [dict size $macro_inputs] macro inputs and [dict size $driven] nets buffered"

# Setup and hold on the extracted parasitics. Buffers are not removed, so
# that no routed net loses a pin to a merge.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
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

set rerouted [reroute_changed_cells $before 5_repair]
puts "route repair: $rerouted nets rerouted"

# fill, without decap cells, whose Metal1 breaks M1.b
filler_placement $fill_masters
check_placement
global_connect

write_route_summary 5_repair
report_design_area

write_db $build_dir/5_3_repair.odb
