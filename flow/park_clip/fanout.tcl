source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
set ::clock_tree_built 1
load_stage $build_dir/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

# The kit's fanout limit, counted on the layout's own connections. Antenna
# diodes are not loads that the limit counts.
set limit 8
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      incr loads
    }
  }
  incr loads [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
  if {$loads > $limit} {
    lappend over "[$net getName] $loads"
  }
}
if {[llength $over] > 0} {
  puts "FAIL fanout: [llength $over] nets over $limit loads: [lrange $over 0 9]"
  exit 1
}
puts "PASS fanout: no net over $limit loads"
