# Register clock arrivals of a routed layout at the slow corner, without
# derate, either on its extracted parasitics or on placement estimates with
# a given clock wire resistance and capacitance: the calibration of the
# clock wire estimate of release 2.0 (flow/compact/clock_rc.py compares).
#   ODB    routed database, with <stem>_<corner>.spef beside it
#   MODE   extracted, or placement
#   CLOCK_RC  "kohm_per_um pf_per_um" for placement; the platform's if unset
#   OUT    output file, one "pin arrival_ns" a line
source flow/scripts/settings.tcl
set_thread_count 2
read_libraries
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_propagated_clock [all_clocks]
unset_timing_derate

if {$::env(MODE) eq "extracted"} {
  set stem [file rootname $::env(ODB)]
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
} elseif {$::env(MODE) eq "placement"} {
  if {[info exists ::env(CLOCK_RC)]} {
    set_wire_rc -clock -resistance [lindex $::env(CLOCK_RC) 0] -capacitance [lindex $::env(CLOCK_RC) 1]
  }
  estimate_parasitics -placement
} else {
  utl::error FLW 120 "MODE must be extracted or placement, not $::env(MODE)"
}

# latest rising core_clk arrival at a pin at the slow corner
proc slow_arrival {pin} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[string match "*(clock prop)*" $tag] && [lindex $tag 1] eq "slow" && [lindex $tag 3] eq "core_clk"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$best eq "" || $time > $best} {
        set best $time
      }
    }
  }
  $paths finish
  return $best
}

sta::worst_slack_cmd max
set out [open $::env(OUT) w]
set count 0
foreach pin [all_registers -clock_pins] {
  set time [slow_arrival $pin]
  if {$time ne ""} {
    puts $out "[get_full_name $pin] $time"
    incr count
  }
}
close $out
if {$count == 0} {
  utl::error FLW 121 "no core_clk register arrival found"
}
puts "clock_rc: $count core_clk register arrivals in $::env(OUT)"
