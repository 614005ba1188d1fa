set figures_file [lindex $argv 0]
set limits {idle 0.15 partial 0.35}

if {[catch {
  set channel [open $figures_file r]
  set lines [split [string trim [read $channel]] \n]
  close $channel
} message]} {
  puts "FAIL power: cannot read the figures: $message"
  exit 1
}

set notes {}
set power [dict create]
foreach line $lines {
  if {[regexp {^run (\S+) cells_mw (\S+) total_mw (\S+) macros_mw (\S+) annotated_pct (\S+) window (.*)$} $line \
      -> run cells total macros annotated window]} {
    dict set power $run $cells
    puts [format "INFO %s: standard cells %.3f mW (all %.3f mW, macros %.3f mW), activity on %s%% of pins, window %s" \
      $run $cells $total $macros $annotated $window]
  } elseif {[regexp {^(database|parasitics|corner) (.*)$} $line -> key value]} {
    puts "INFO $key: $value"
  } else {
    puts "FAIL power: cannot read the line '$line' of $figures_file"
    exit 1
  }
}

if {![dict exists $power workload] || [dict get $power workload] <= 0} {
  puts "FAIL power: no full-load figure in $figures_file"
  exit 1
}
set full [dict get $power workload]
set failed 0
dict for {run limit} $limits {
  if {![dict exists $power $run]} {
    puts "FAIL power_$run: no figure for the $run run"
    incr failed
    continue
  }
  set ratio [expr {[dict get $power $run] / $full}]
  set ok [expr {$ratio <= $limit}]
  puts [format "%s power_%s: %.2f%% of full load (%.3f of %.3f mW), limit %.0f%%" [expr {$ok ? "PASS" : "FAIL"}] \
    $run [expr {100 * $ratio}] [dict get $power $run] $full [expr {100 * $limit}]]
  incr failed [expr {!$ok}]
}
exit [expr {$failed > 0}]
