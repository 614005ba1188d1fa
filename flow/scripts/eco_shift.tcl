# Shift mode round of the ECO stage, for a release that names it
# (ECO_EXTRA). The stages repair on the func mode's constraints alone. In
# shift mode the reset ports are bounded at 20 ns from the port
# (flow/constraints/fpr_engine_shift.sdc), while in func mode the same reset
# tree is timed from the reset synchronizer, with the period after it. On
# release 2.0 the shift bound from core_rst_n through the reset tree to the
# lane registers missed by 0.70 ns at the slow corner while func met
# recovery there. This round repairs setup on the shift constraints, with
# the same margin, and routes what it changed.
source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/incremental_route.tcl
set ::clock_tree_built 1
set sdc_file flow/constraints/fpr_engine_shift.sdc

load_stage $build_dir/5_4_eco.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_4_eco_$corner.spef
}
file mkdir $report_dir

proc shift_setup_misses {} {
  return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
}

set misses [shift_setup_misses]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  > $report_dir/5_eco_shift_setup.rpt
puts "eco shift: $misses endpoints under 0 ns of setup slack in shift mode"
if {$misses == 0} {
  puts "eco shift: nothing to repair"
  exit 0
}

set before [cell_states]
remove_fillers
incremental_route_grid
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
set_placement_padding -global -left $pad_sites -right $pad_sites
set locked {}
if {[info exists ::lock_clock_tree] && $::lock_clock_tree} {
  # the tree's cells stay where they are, so that its wires stay routed
  foreach inst [$block getInsts] {
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach cell $locked {
  [lindex $cell 0] setPlacementStatus [lindex $cell 1]
}
check_placement -verbose
set rerouted [reroute_changed_cells $before 5_eco_shift]
puts "eco shift: $rerouted nets rerouted"
filler_placement $fill_masters
check_placement
global_connect
write_route_summary 5_eco_shift
write_db $build_dir/5_4_eco.odb
