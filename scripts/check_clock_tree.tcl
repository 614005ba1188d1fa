source flow/scripts/settings.tcl

set insertion_limit 2.7
set skew_limit 0.6
set failures 0

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# latest rising clock arrival at a pin, by clock and corner
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {![string match "*(clock prop)*" $tag]} {
      continue
    }
    set corner [lindex $tag 1]
    set clock [lindex $tag 3]
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock $corner] || $time > [dict get $found $clock $corner]} {
      dict set found $clock $corner $time
    }
  }
  $paths finish
  return $found
}

# earliest and latest sink of a list of {pin time kind}
proc spread {sinks} {
  set sorted [lsort -real -index 1 $sinks]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean_time {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 1]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc describe {sink} {
  lassign $sink pin time kind
  return [format "%s %.3f ns (%s)" $pin $time $kind]
}

proc run_checks {} {
  global corners insertion_limit skew_limit sdc_file thread_count

  set odb_file [env_or ODB $::build_dir/6_final.odb]
  set_thread_count $thread_count
  read_libraries
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  set stem [file rootname $odb_file]
  set spef_found 1
  foreach corner $corners {
    if {![file exists ${stem}_$corner.spef]} {
      set spef_found 0
    }
  }
  if {$spef_found} {
    foreach corner $corners {
      read_spef -corner $corner ${stem}_$corner.spef
    }
    set parasitics "extracted ([file tail $stem]_CORNER.spef)"
  } elseif {[file tail $odb_file] eq "6_final.odb"} {
    error "no SPEF of the final layout at every corner"
  } else {
    source $::rc_file
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # The limits are the tree's own, so the 5% derates of the constraints,
  # which are timing margins, are taken off.
  unset_timing_derate
  puts "INFO database [file tail $odb_file], parasitics $parasitics, without the 5% derates"

  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    dict for {clock by_corner} [clock_arrivals $pin] {
      dict for {corner time} $by_corner {
        dict lappend sinks [list $clock $corner] [list [get_full_name $pin] $time $kind]
      }
    }
  }
  if {[dict size $sinks] == 0} {
    error "no clock reaches a register"
  }

  set clocks [lsort -unique [lmap key [dict keys $sinks] {lindex $key 0}]]
  foreach clock $clocks {
    foreach corner $corners {
      if {![dict exists $sinks [list $clock $corner]]} {
        error "no arrivals of $clock at the $corner corner"
      }
      set all [dict get $sinks [list $clock $corner]]
      set registers [lsearch -all -inline -index 2 $all register]
      set macros [expr {[llength $all] - [llength $registers]}]

      lassign [spread $all] earliest latest
      result [expr {[lindex $latest 1] <= $insertion_limit}] "insertion_delay $clock $corner" \
        [format "%.3f ns at %s, limit %.1f" [lindex $latest 1] [lindex $latest 0] $insertion_limit]

      # skew is judged over the registers, because the macro clock pins are
      # taken early on purpose; their spread against the registers is printed
      lassign [spread $registers] first last
      set skew [expr {[lindex $last 1] - [lindex $first 1]}]
      result [expr {$skew <= $skew_limit}] "skew $clock $corner" \
        [format "%.3f ns over %d registers, from %s to %s, limit %.1f" \
          $skew [llength $registers] [describe $first] [describe $last] $skew_limit]

      puts [format "INFO spread %s %s, with %d macro clock pins: %.3f ns, from %s to %s" $clock $corner \
        $macros [expr {[lindex $latest 1] - [lindex $earliest 1]}] [describe $earliest] [describe $latest]]

      # each macro's lead over the registers' mean arrival
      foreach sink [lsort -index 0 [lsearch -all -inline -index 2 $all macro]] {
        lassign $sink pin time kind
        set register_mean [mean_time $registers]
        puts [format "INFO macro_lead %s %s %s: %.3f ns before the registers' mean arrival of %.3f ns" \
          $clock $corner $pin [expr {$register_mean - $time}] $register_mean]
      }

      # Each macro clock pin again, counted at its arrival plus the planned
      # lead. The lead is planned at the slow corner and scales with the
      # registers' mean arrival at the others.
      if {$macros > 0} {
        set lead [expr {$::macro_clock_advance * [mean_time $registers] \
          / [mean_time [lsearch -all -inline -index 2 [dict get $sinks [list $clock slow]] register]]}]
        set aligned {}
        foreach sink $all {
          lassign $sink pin time kind
          if {$kind eq "macro"} {
            set time [expr {$time + $lead}]
          }
          lappend aligned [list $pin $time $kind]
        }
        lassign [spread $aligned] first last
        set skew [expr {[lindex $last 1] - [lindex $first 1]}]
        result [expr {$skew <= $skew_limit}] "skew_with_macros $clock $corner" \
          [format "%.3f ns over %d registers and %d macro pins counted %.3f ns later, from %s to %s, limit %.1f" \
            $skew [llength $registers] $macros $lead [describe $first] [describe $last] $skew_limit]
      }
    }
  }
}

if {[catch {run_checks} message]} {
  puts "FAIL clock_tree: cannot complete: $message"
  exit 1
}
if {$failures > 0} {
  puts "clock_tree: $failures failed"
  exit 1
}
puts "clock_tree: all passed"
exit 0
