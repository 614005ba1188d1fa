source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/park_clip/hold.tcl
file mkdir $report_dir
set_thread_count $thread_count
read_lefs
read_def $build_dir/10_1_scratch.def
set block [ord::get_db_block]

set changed {}
set names [open $build_dir/10_1_changed.txt r]
foreach name [split [string trim [read $names]] "\n"] {
  dict set changed $name 1
}
close $names
puts "route: [hold_wiring $changed] nets held, [dict size $changed] nets free"

set_routing_layers -signal $signal_min_layer-$signal_max_layer
global_route -verbose

# No diode can be added on a metal-only change, so antennas are mended by
# jumpers alone.
# With the other nets held, a violation that the first rounds leave is one
# that no later round mends, so the router stops early and the binding sets
# the spare there aside. Pin access does not see the held wiring, so each
# pin gets more candidate access points to choose from.
set drc_file $report_dir/10_1_route_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 16 -min_access_points 8
for {set round 1} {$round < $antenna_iterations && [antenna_count 10_1_route_held] > 0} {incr round} {
  puts "route: antenna round $round"
  repair_antennas -jumper_only -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_file -verbose 1 -droute_end_iter 16 -min_access_points 8
}
puts "route: [antenna_count 10_1_route_held] antenna violations on the free nets"

write_db $build_dir/10_1_scratch.odb
