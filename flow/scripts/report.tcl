source flow/scripts/settings.tcl
load_stage $build_dir/4_place.odb
set block [ord::get_db_block]
file mkdir $report_dir

# path groups of the lanes and the macro reads
set macro_cells {}
foreach master $sram_masters {
  lappend macro_cells {*}[get_cells -filter "ref_name == $master" *]
}
group_path -name product -to [get_cells $product_registers]
group_path -name accumulate -to [get_cells $accumulate_registers]
group_path -name macro_read -from $macro_cells

# shift paths, which the functional constraints give the scan ports' budgets
group_path -name scan -to [concat [get_pins -hierarchical */SCD] [get_ports $scan_out_port*]]

estimate_parasitics -placement

set groups {product accumulate macro_read scan core_clk hclk}
set summary [open $report_dir/4_place_timing.rpt w]
puts $summary [format "%-8s %-12s %-5s %9s %10s %10s" corner group check wns_ns tns_ns failing]
foreach corner $corners {
  foreach delay {max min} {
    foreach group $groups {
      set paths [find_timing_paths -path_delay $delay -path_group $group -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $paths {
        set tns [expr {$tns + [get_property $path slack]}]
      }
      set worst [find_timing_paths -path_delay $delay -path_group $group -scenes $corner]
      set wns [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
      puts $summary [format "%-8s %-12s %-5s %9s %10.3f %10d" $corner $group \
        [expr {$delay eq "max" ? "setup" : "hold"}] $wns $tns [llength $paths]]
    }
  }
}
close $summary

foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format end \
    > $report_dir/4_place_${corner}_setup_end.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 1 -fields {slew cap fanout} \
    > $report_dir/4_place_${corner}_setup_paths.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 1 -fields {slew cap fanout} \
    > $report_dir/4_place_${corner}_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_drv.rpt

# Vectorless static drop, fed over the TopMetal1 pins. Inputs toggle at 0.1,
# which propagates higher than the bench's activity through the xor trees.
set_power_activity -input -activity 0.1
report_power -scene slow > $report_dir/4_place_power.rpt
set drop [open $report_dir/4_place_ir.rpt w]
foreach net {VDD VSS} {
  tee -variable ir_log -quiet [list analyze_power_grid -net $net -corner slow -source_type STRAPS \
    -voltage_file $report_dir/4_place_ir_$net.csv]
  puts $drop [join [lsearch -all -inline -regexp [split $ir_log "\n"] {Net|Worstcase|Average IR|Percentage}] "\n"]
}
close $drop

# utilization and global route congestion in each macro channel
foreach layer [dict keys $route_adjustment] {
  set_global_routing_layer_adjustment $layer [dict get $route_adjustment $layer]
}
file delete $report_dir/4_place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/4_place_congestion.rpt

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# the router writes the congestion report only when a gcell overflows
set markers {}
if {[file exists $report_dir/4_place_congestion.rpt]} {
  set congestion [open $report_dir/4_place_congestion.rpt r]
  set overflow 0
  while {[gets $congestion line] >= 0} {
    regexp {overflow:\s*(\d+)} $line -> overflow
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] $overflow]
    }
  }
  close $congestion
}

set channels [open $report_dir/4_place_channels.rpt w]
puts $channels [format "%-28s %10s %10s %8s %8s" region row_um2 cell_um2 util overflow]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0} {
    continue
  }
  set region [box_of $blockage]
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap $region [box_of $row]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set cell_area [expr {$cell_area + [overlap $region [box_of $inst]]}]
    }
  }
  set hot 0
  foreach marker $markers {
    if {[overlap $region [lrange $marker 0 3]] > 0} {
      incr hot [lindex $marker 4]
    }
  }
  set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  puts $channels [format "%-28s %10.0f %10.0f %8.3f %8d" \
    [format "%.0f,%.0f-%.0f,%.0f" {*}[lmap value $region {um $value}]] \
    [expr {$row_area / $dbu2}] [expr {$cell_area / $dbu2}] \
    [expr {$row_area > 0 ? $cell_area / $row_area : 0}] $hot]
}
close $channels

report_design_area
write_def $build_dir/4_place.def
