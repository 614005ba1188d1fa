source flow/scripts/settings.tcl
read_db $build_dir/6_final.odb
set view_dir $build_dir/views
file mkdir $view_dir

write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
write_verilog -remove_cells $fill_masters $view_dir/$design.v
