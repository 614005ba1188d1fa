source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/incremental_route.tcl
set ::clock_tree_built 1
load_stage $build_dir/9_0_base.odb
set block [ord::get_db_block]
file mkdir $report_dir
source $build_dir/9_0_spares.tcl

# Every cell of release 1.1 is locked while the spares go in, and gets its
# placement status back afterwards.
set before [cell_states]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  lappend locked [list $inst [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
incremental_route_grid
global_route -start_incremental

# the box that a release kept free for spares (spare_reserve) is free now
if {[info exists spare_reserve]} {
  set units [$block getDbUnitsPerMicron]
  set reserve [lmap value $spare_reserve {expr {round($value * $units)}}]
  foreach blockage [$block getBlockages] {
    set box [[$blockage getBBox] getBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $reserve} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# spares at the sites that the plan found free and off clock wiring
foreach cell $spare_cells {
  lassign $cell name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 90 "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# inputs tied, outputs left open
foreach entry $spare_nets {
  lassign $entry net_name tie pin loads
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $tie] findITerm $pin] connect $net
  foreach {inst_name pin_name} $loads {
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
  }
}

foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# no cell of release 1.1 may have moved or changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    utl::error FLW 91 "$name of release 1.1 moved or changed"
  }
}

set rerouted [unroute_changed_cells $before]
global_route -end_incremental
puts "spares: [llength $spare_cells] cells and [llength $spare_nets] tie nets added, $rerouted nets routed"

# Nets with an antenna violation, from the report that antenna_count wrote.
proc antenna_nets {stage} {
  set report [open $::report_dir/${stage}_antennas.rpt r]
  set nets {}
  set name ""
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      continue
    }
    if {$name ne "" && [string match "*(VIOLATED)*" $line]} {
      dict set nets $name 1
    }
  }
  close $report
  return [dict keys $nets]
}

# A diode would join a net of release 1.1, so antennas are mended by
# jumpers alone. The detailed router can reroute part of a net of the
# release beside the spares and drop its jumper: cal_rd_data1[43] of
# release 1.4 lost the one beside _42004_ and kept a Metal3 ratio of 622.
# A jumper goes in at the global route, so each net that breaks a rule is
# made anew and routed again from there.
set_thread_count $route_thread_count
set drc_file $report_dir/9_spares_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
for {set round 1} {$round < $antenna_iterations && [antenna_count 9_spares] > 0} {incr round} {
  global_route -start_incremental
  foreach name [antenna_nets 9_spares] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 93 "spares: no net $name of the antenna report"
    }
    renew_net $net
  }
  global_route -end_incremental
  repair_antennas -jumper_only -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
}
set unwired [unwired_nets]
if {[llength $unwired] > 0} {
  utl::error FLW 92 "spares: [llength $unwired] nets have no wire after the detailed route: [lrange $unwired 0 9]"
}
filler_placement $fill_masters
check_placement
global_connect
write_route_summary 9_spares
write_db $build_dir/9_1_spares.odb
