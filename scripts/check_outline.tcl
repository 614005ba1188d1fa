source flow/scripts/settings.tcl

proc rect_um {rect} {
  return [list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]]
}

proc run_checks {} {
  global core_aspect aspect_tolerance fill_masters die_box core_box

  set odb_file [env_or ODB $::build_dir/6_final.odb]
  read_db $odb_file
  set block [ord::get_db_block]

  lassign [rect_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
  lassign [rect_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  if {$core_width <= 0 || $core_height <= 0} {
    error "no core area in [file tail $odb_file]"
  }
  set core_area [expr {$core_width * $core_height}]

  # fill cells are left out, since they only close the rows
  set cells 0
  set cell_area 0.0
  set macros 0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $fill_masters [$master getName]] >= 0} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$unplaced > 0} {
    error "$unplaced instances are not placed"
  }

  puts "INFO database [file tail $odb_file]"
  puts [format "INFO die: %.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
  puts [format "INFO core: %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_area / 1e6}]]
  puts [format "INFO cells: %d standard cells, %.0f um2, and %d macros, %.0f um2" $cells $cell_area $macros $macro_area]
  puts [format "INFO utilization: %.1f%% (standard cells and macros over the core, fill left out)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

  # the frozen boxes, to the database unit
  set frozen_ok 1
  foreach name {die core} box [list [$block getDieArea] [$block getCoreArea]] frozen [list $die_box $core_box] {
    set found [lmap dbu_value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $dbu_value}]
    set same [expr {[lmap value $found {dbu $value}] eq [lmap value $frozen {dbu $value}]}]
    puts [format "%s outline_%s: (%.2f, %.2f) to (%.2f, %.2f) um, frozen (%.2f, %.2f) to (%.2f, %.2f) um" \
      [expr {$same ? "PASS" : "FAIL"}] $name {*}$found {*}$frozen]
    set frozen_ok [expr {$frozen_ok && $same}]
  }

  set aspect [expr {$core_width / $core_height}]
  set ok [expr {abs($aspect - $core_aspect) <= $core_aspect * $aspect_tolerance}]
  puts [format "%s outline: core aspect %.3f, long side east to west, target %.1f within %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $aspect $core_aspect [expr {100 * $aspect_tolerance}]]
  return [expr {$ok && $frozen_ok}]
}

if {[catch {run_checks} ok]} {
  puts "FAIL outline: cannot complete: $ok"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
