source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/drv_misses.tcl
source flow/eco/legalize.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set round $::env(ECO_ROUND)
load_stage $build_dir/$input.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/${input}_$corner.spef
}
file mkdir $report_dir

# misses on the extracted parasitics of the layout before this round
set before [cell_states]
lassign [drv_misses 0] macro_inputs driven
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_repair_drv_round$round.rpt
set eco_hold_target 0.055
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $eco_hold_target]]
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/8_repair_hold_round$round.rpt
set setup_misses [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]]

set misses [expr {[dict size $macro_inputs] + [dict size $driven] + $hold_misses}]
if {$setup_misses > 0} {
  utl::warn FLW 85 "$setup_misses setup misses, which these rounds do not repair"
}
if {$misses == 0 || $round > $eco_rounds} {
  puts "eco: done after [expr {$round - 1}] rounds, $misses pins, nets or hold endpoints left,\
 $setup_misses setup misses"
  write_route_summary 8_repair
  write_db $build_dir/5_4_eco.odb
  exit
}
puts "eco: round $round, [dict size $macro_inputs] macro pins and [dict size $driven] nets over a limit,\
 $hold_misses endpoints under $eco_hold_target ns of hold slack"

# Buffers are added and nothing of the layout before is moved or resized,
# so every cell there is locked while the new ones are legalized.
remove_fillers
global_route -start_incremental
dict for {name iterm} $macro_inputs {
  insert_buffer -buffer_cell $drive_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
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
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal \
  -skip_gate_cloning -skip_pin_swap -verbose

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 86 "the repair resized cells of the layout before it: [lrange $changed 0 9]"
}

legalize_new $before

set rerouted [unroute_changed_cells $before]
global_route -end_incremental
puts "eco: $rerouted nets rerouted"
set_thread_count $route_thread_count
route_with_antennas 8_repair
filler_placement $fill_masters
check_placement
global_connect
write_db $build_dir/5_4_eco.odb
