source flow/scripts/settings.tcl
set_thread_count $thread_count
read_libraries
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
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

# constraints: a pattern that matches nothing is an error here
tee -variable sdc_log -quiet [list read_sdc $sdc_file]
set unmatched [lsearch -all -inline -regexp [split $sdc_log "\n"] {not found|no valid objects}]
result [expr {[llength $unmatched] == 0}] sdc_matches \
  [expr {[llength $unmatched] == 0 ? "$sdc_file matches every object it names" : [lrange $unmatched 0 9]}]

tee -variable setup_log -quiet {check_setup -verbose}
set setup_lines [lsearch -all -inline -regexp [split $setup_log "\n"] {\S}]
result [expr {[llength $setup_lines] == 0}] check_setup \
  [expr {[llength $setup_lines] == 0 ? "no unconstrained endpoint, unclocked register or loop" : [lrange $setup_lines 0 9]}]

# macros: on the grid, inside the die, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  set problems {}
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the [um $grid] um grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {![$macro isFixed]} {
    lappend problems "not fixed ([$macro getPlacementStatus])"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  result [expr {[llength $problems] == 0}] "macro [$macro getName]" \
    [expr {[llength $problems] == 0 ? "[$macro getOrient] at [um $x] [um $y]" : [join $problems ", "]}]
}
set failed [catch {check_placement -verbose} violations]
result [expr {!$failed && ($violations eq "" || $violations == 0)}] check_placement \
  [expr {!$failed && ($violations eq "" || $violations == 0) ? "legal" : $violations}]

# supplies: every supply pin on a net, and every net in one piece
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $floating] == 0}] supply_pins \
  [expr {[llength $floating] == 0 ? "every supply pin connected" : "[llength $floating] unconnected: [lrange $floating 0 9]"}]
foreach net {VDD VSS} {
  set failed [catch {tee -variable grid_log -quiet [list check_power_grid -net $net]} message]
  result [expr {!$failed}] "power_grid $net" [expr {$failed ? $message : "all shapes and pins connected"}]
}

if {$failures > 0} {
  puts "ci checks: $failures failed"
  exit 1
}
puts "ci checks passed"
