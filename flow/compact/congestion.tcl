source flow/scripts/settings.tcl
load_stage $build_dir/5_1_grt.odb

# the flow's global route again, for the router's congestion map
foreach layer [dict keys $route_adjustment] {
  set_global_routing_layer_adjustment $layer [dict get $route_adjustment $layer]
}
global_route

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
lassign $die_box die_lx die_ly die_ux die_uy
save_image -area [list $die_lx $die_ly $die_ux $die_uy] -width 800 [env_or IMAGE $report_dir/5_grt_congestion.png]
