source flow/scripts/settings.tcl

# The router's and the grid's wires and the block's pins are held to
# Metal5 and TopMetal1 by the sign-off configuration. This looks at what
# it does not: the block's own obstructions and the abstract view.
proc run_checks {} {
  global chip_layers design

  set odb_file [env_or ODB $::build_dir/6_final.odb]
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  set layers {}
  foreach name $chip_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "no layer $name in the technology"
    }
    lappend layers $layer
    if {[$layer getLowerLayer] ne "NULL"} {
      lappend layers [$layer getLowerLayer]
    }
  }
  set names [lmap layer $layers {$layer getName}]

  set found 0
  foreach obstruction [$block getObstructions] {
    if {[lsearch -exact $layers [[$obstruction getBBox] getTechLayer]] >= 0} {
      incr found
    }
  }
  set ok [expr {$found == 0}]
  puts "[expr {$ok ? "PASS" : "FAIL"}] top_metal_obstructions: $found obstructions on [join $names {, }] in [file tail $odb_file]"

  set lef_file [env_or LEF $::build_dir/views/$design.lef]
  if {![file exists $lef_file]} {
    puts "INFO top_metal_lef: no abstract view at $lef_file yet"
    return $ok
  }
  set channel [open $lef_file r]
  set text [read $channel]
  close $channel
  set lines [regexp -all -line "^\\s*LAYER\\s+([join $names |])\\s*;" $text]
  set lef_ok [expr {$lines == 0}]
  puts "[expr {$lef_ok ? "PASS" : "FAIL"}] top_metal_lef: $lines LAYER statements on [join $names {, }] in [file tail $lef_file]"
  return [expr {$ok && $lef_ok}]
}

if {[catch {run_checks} ok]} {
  puts "FAIL top_metal: cannot complete: $ok"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
