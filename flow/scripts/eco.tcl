source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_3_repair.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/5_3_repair_$corner.spef
}
file mkdir $report_dir
report_check_types -max_slew -max_capacitance -violators > $report_dir/5_eco_drv_before.rpt

# every cell's place and master before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# The last slew and capacitance misses after the repair stage, on its own
# extracted parasitics. A macro pin, the clock pin too, gets a buffer beside
# it; any other net gets one beside its driver. The macro clock buffer makes
# that macro's clock about 0.1 ns later, still well ahead of the flops.
tee -variable drv_report -quiet {report_check_types -max_slew -max_capacitance -violators}
set macro_inputs {}
set driven {}
foreach line [split $drv_report "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
    continue
  }
  # the database keeps bus brackets escaped in instance names
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
    dict set macro_inputs $inst_name/$pin_name $iterm
  } elseif {[$net getSigType] ne "CLOCK"} {
    dict set driven [$net getName] $net
  }
}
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
puts "eco: [dict size $macro_inputs] macro pins and [dict size $driven] nets buffered"

set_placement_padding -global -left $pad_sites -right $pad_sites
detailed_placement
check_placement -verbose

# the nets of new and moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted"

set_thread_count $route_thread_count
route_with_antennas 5_eco

filler_placement $fill_masters
check_placement
global_connect

write_route_summary 5_eco
write_db $build_dir/5_4_eco.odb
