source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/scripts/drv_misses.tcl
set ::clock_tree_built 1
set stage $::env(CHECK_STAGE)

# The clock pin slew limit holds at the typical corner, which the flow
# does not load, so that corner is checked in a session of its own.
set typical [expr {[env_or CHECK_CORNER ""] eq "typ"}]
if {$typical} {
  set corners typ
  set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  set sram_corner(typ) typ_1p20V_25C
}
load_stage $build_dir/$stage.odb
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $build_dir/${stage}_$corner.spef
}

set hold_target 0.055
set skew_limit 0.6
set clock_slew_limit 0.150
set failures 0
proc result {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

if {$typical} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  result [expr {$worst <= $clock_slew_limit}] clock_pin_slew \
    [format "%.1f ps at %s, typical corner, limit %.0f ps" [expr {1000 * $worst}] $worst_pin [expr {1000 * $clock_slew_limit}]]
} else {
  lassign [drv_misses 1] macro_inputs driven
  result [expr {[dict size $macro_inputs] + [dict size $driven] == 0}] slew_capacitance \
    "[dict size $macro_inputs] macro pins and [dict size $driven] nets over a limit"
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_check_drv.rpt

  set hold [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
  result [expr {[llength $hold] == 0}] hold "[llength $hold] endpoints under $hold_target ns, worst [format %.3f [worst_slack -min]] ns"
  set setup [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  result [expr {[llength $setup] == 0}] setup "[llength $setup] endpoints under 0 ns, worst [format %.3f [worst_slack -max]] ns"
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $report_dir/${stage}_check_hold.rpt

  dict for {clock by_corner} [register_arrivals] {
    dict for {corner times} $by_corner {
      set values [dict values $times]
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      result [expr {$spread <= $skew_limit}] "skew $clock $corner" \
        [format "%.3f ns over %d registers, limit %.1f" $spread [llength $values] $skew_limit]
    }
  }
}

if {$failures > 0} {
  puts "check: $failures checks failed on $stage"
  exit 1
}
puts "check: every check passed on $stage"
