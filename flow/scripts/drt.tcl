source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_1_grt.odb
file mkdir $report_dir

# The router's result depends on the thread count, so it is pinned.
set_thread_count $route_thread_count

route_with_antennas 5_route
write_route_summary 5_route
report_design_area

write_db $build_dir/5_2_route.odb
