source flow/scripts/settings.tcl

proc read_text {file_name} {
  set channel [open $file_name r]
  set text [read $channel]
  close $channel
  return [string trim $text]
}

# The power of the standard cells is the total less the macros and pads.
proc group_total {report_file group} {
  set text [read_text $report_file]
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
    error "no $group row in $report_file"
  }
  return [expr {1000.0 * $watts}]
}

proc annotated_share {report_file} {
  set text [read_text $report_file]
  if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
    error "cannot read $report_file"
  }
  return [expr {100.0 * $annotated / ($annotated + $missing)}]
}

proc run_power {} {
  global platform_dir sram_dir sram_masters sdc_file rc_file design

  set odb_file [env_or ODB $::build_dir/6_final.odb]
  set work [env_or WORK_DIR $::build_dir/own/power]
  set_thread_count [env_or THREADS 4]

  read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
  }
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set spef_file [file rootname $odb_file]_typ.spef
  if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted, [file tail $spef_file]"
  } elseif {[file tail $odb_file] eq "6_final.odb"} {
    error "no typical SPEF $spef_file for the final layout"
  } else {
    source $rc_file
    estimate_parasitics -placement
    set parasitics "estimated from placement, since [file tail $odb_file] is not routed"
  }

  set figures [open $work/power_figures.txt w]
  puts $figures "database [file tail $odb_file]"
  puts $figures "parasitics $parasitics"
  puts $figures "corner typical, 1.2 V, 25 C"
  foreach run $::env(POWER_RUNS) {
    read_saif -scope $design $work/$run.saif
    report_activity_annotation > $work/$run.annotation.rpt
    set share [annotated_share $work/$run.annotation.rpt]
    if {$share < 95.0} {
      error [format "run %s: activity on %.1f%% of pins only" $run $share]
    }
    report_power -digits 6 > $work/$run.power.rpt
    set total [group_total $work/$run.power.rpt Total]
    set macros [expr {[group_total $work/$run.power.rpt Macro] + [group_total $work/$run.power.rpt Pad]}]
    puts $figures [format "run %s cells_mw %.4f total_mw %.4f macros_mw %.4f annotated_pct %.1f window %s" \
      $run [expr {$total - $macros}] $total $macros $share [read_text $work/$run.window]]
  }
  close $figures
}

if {[catch {run_power} message]} {
  puts "FAIL power: cannot complete: $message"
  exit 1
}
exit 0
