source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/drv_misses.tcl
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

# One round of buffers, then the touched nets are routed again. A macro
# input, the clock pin too, gets a buffer beside it, and any other net one
# beside its driver, which then sees a short wire.
proc eco_round {macro_inputs driven} {
  global block drive_buffer pad_sites fill_masters route_thread_count

  set before [cell_states]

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
  set_placement_padding -global -left $pad_sites -right $pad_sites
  detailed_placement
  check_placement -verbose

  set rerouted [unroute_changed_cells $before]
  global_route -end_incremental
  puts "eco: $rerouted nets rerouted"

  set_thread_count $route_thread_count
  route_with_antennas 5_eco
  filler_placement $fill_masters
  check_placement
  global_connect
}

# A rerouted net can move next to another and raise its load, so each
# round is judged again on an extraction of its own, in a session of its
# own, because extract_parasitics drops the router's patches from the
# database that it reads.
lassign [drv_misses 1] macro_inputs driven
set misses [expr {[dict size $macro_inputs] + [dict size $driven]}]
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_drv_round$round.rpt
if {$misses == 0 || $round > $eco_rounds} {
  puts "eco: done after [expr {$round - 1}] rounds, $misses pins or nets left over a limit"
  write_route_summary 5_eco
} else {
  puts "eco: round $round, [dict size $macro_inputs] macro pins and [dict size $driven] nets over a limit"
  eco_round $macro_inputs $driven
}
write_db $build_dir/5_4_eco.odb
