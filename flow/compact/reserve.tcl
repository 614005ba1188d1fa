# Sites kept free for a spare cluster (spare_reserve in release 2.0's
# settings): a hard placement blockage added to the floorplan, which
# placement, the tree and the repair stages keep out of and the spares stage
# takes away (flow/spares/spares.tcl). Release 2.0's make targets run it
# after the floorplan stage (FLOORPLAN_EXTRA).
source flow/scripts/settings.tcl
load_stage $build_dir/2_floorplan.odb
if {![info exists spare_reserve]} {
  utl::error FLW 95 "no spare_reserve in the settings"
}
create_blockage -region $spare_reserve
puts "floorplan: sites kept free for spares in {$spare_reserve} um"
write_db $build_dir/2_floorplan.odb
