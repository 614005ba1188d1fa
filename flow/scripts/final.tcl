source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_4_eco.odb
set block [ord::get_db_block]
file mkdir $report_dir

# insert_buffer can give a net the name of an instance, which a netlist
# cannot hold and a parasitics file cannot map, so such a net is renamed
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_masters $build_dir/6_final.v

# cells without fill, and utilization with the macros
set summary [open $report_dir/6_final_cells.rpt w]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $fill_masters [$master getName]] >= 0} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach master $sram_masters {
  foreach inst [insts_of_master $master] {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts $summary [format "cells %d" $cells]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $summary [format "delay_cells %d" [count_masters sg13g2_dlygate*]]
puts $summary [format "antenna_diodes %d" [count_masters $antenna_diode]]
close $summary
