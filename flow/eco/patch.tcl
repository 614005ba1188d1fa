source flow/scripts/settings.tcl
source flow/scripts/back_end.tcl
source flow/eco/legalize.tcl
set ::clock_tree_built 1
load_stage $build_dir/8_0_base.odb
set block [ord::get_db_block]
file mkdir $report_dir
source $build_dir/8_0_patch.tcl

# Slow-corner arrivals of the frozen tree, from the release layout's own
# parasitics: the mean arrival of the registers behind each gate that clocks
# registers alone, by the net that clocks that gate, and the middle of the
# spread of each clock's registers.
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(BASE_DIR)/6_final_slow.spef
set arrival_of [dict create]
set middle [dict create]
dict for {clock by_corner} [register_arrivals] {
  set times [dict get $by_corner slow]
  dict for {name time} $times {
    dict set arrival_of [string map {\\ ""} $name] $time
  }
  dict set middle $clock [expr {([tcl::mathfunc::min {*}[dict values $times]] + [tcl::mathfunc::max {*}[dict values $times]]) / 2}]
}

# arrival at the output of every driver of a clock net, and the median
# delay of a clock gate
proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc slow_arrival {name} {
  set pin [sta_pin $name]
  if {$pin eq ""} {
    return ""
  }
  dict for {clock by_corner} [clock_arrival $pin] {
    return [dict get $by_corner slow]
  }
  return ""
}

set net_arrival [dict create]
set gate_delays {}
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set time [slow_arrival [$inst getName]/[[$output getMTerm] getName]]
  if {$time ne ""} {
    dict set net_arrival [[$output getNet] getName] $time
  }
  if {[[$inst getMaster] getName] eq $clock_gate_master && $time ne ""} {
    set input [slow_arrival [$inst getName]/CLK]
    if {$input ne ""} {
      lappend gate_delays [expr {$time - $input}]
    }
  }
}
set gate_delay [lindex [lsort -real $gate_delays] [expr {[llength $gate_delays] / 2}]]
set feed_buffer sg13g2_buf_4
set feed_delays {}
foreach inst [insts_of_master $feed_buffer] {
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [dict exists $net_arrival [$net getName]]} {
    set input [slow_arrival [$inst getName]/A]
    if {$input ne ""} {
      lappend feed_delays [expr {[dict get $net_arrival [$net getName]] - $input}]
    }
  }
}
set feed_delay [lindex [lsort -real $feed_delays] [expr {[llength $feed_delays] / 2}]]
puts [format "eco: %d clock nets timed, median delay %.3f ns of a gate and %.3f ns of a %s" \
  [dict size $net_arrival] $gate_delay $feed_delay $feed_buffer]

set before [cell_states]
remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "no instance $name in the frozen layout"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [[ord::get_db] findMaster $::antenna_diode]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A net and the nets that buffers copy it to, so that a new load can take
# the nearest copy of a high-fanout net such as a reset or the scan enable.
proc copies_of {net} {
  set found [list $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[copies_of $output]
      }
    }
  }
  return $found
}

proc nearest_net {nets place} {
  set best ""
  set best_distance 0
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set where [list [$box xMin] [$box yMin]]
    } else {
      set where [center $driver]
    }
    set gap [distance $where $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

# the net of the frozen layout that a reference of the patch names
proc old_net {candidates} {
  foreach candidate $candidates {
    lassign $candidate kind name pin
    if {$kind eq "port"} {
      set bterm [$::block findBTerm $name]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        return [$bterm getNet]
      }
    } else {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
    }
  }
  utl::error FLW 81 "no net of the frozen layout for $candidates"
}

# placement

set new_cells {}
set new_masters [dict create]
set edges [dict create]
set fixed_points [dict create]

proc add_new {name master} {
  global new_cells new_masters edges fixed_points
  lappend new_cells $name
  dict set new_masters $name $master
  dict set edges $name {}
  dict set fixed_points $name {}
}

proc link_reference {name reference} {
  global edges fixed_points
  switch [lindex $reference 0] {
    old {
      set driver [driver_of [old_net [lindex $reference 1]]]
      if {$driver ne "NULL"} {
        dict lappend fixed_points $name [center $driver]
      }
    }
    new {
      dict lappend edges $name [lindex $reference 1]
      dict lappend edges [lindex $reference 1] $name
    }
    gate {
      set gate [regsub {^new:} [lindex $reference 1] ""]
      if {[dict exists $edges $gate]} {
        dict lappend edges $name $gate
        dict lappend edges $gate $name
      }
    }
  }
}

foreach cell $patch_cells {
  lassign $cell name master
  add_new $name $master
}
foreach gate $patch_gates {
  add_new [regsub {^new:} [lindex $gate 0] ""] $clock_gate_master
}
foreach flop $patch_flops {
  lassign $flop name master
  add_new $name [dict get $scan_masters $master]
}
foreach cell $patch_cells {
  lassign $cell name master output pins
  foreach {pin reference} [concat {*}$pins] {
    link_reference $name $reference
  }
}
foreach gate $patch_gates {
  lassign $gate name
  set name [regsub {^new:} $name ""]
  foreach {pin reference} [lrange $gate 1 end] {
    link_reference $name $reference
  }
}
# A new gate drives its registers alone, so they are drawn to it four
# times as hard as to their data, to keep its clock net short.
foreach flop $patch_flops {
  lassign $flop name master pins
  foreach {pin reference} $pins {
    if {$pin ne "CLK"} {
      link_reference $name $reference
    } elseif {[lindex $reference 0] eq "gate" && [string match new:* [lindex $reference 1]]} {
      foreach copy {1 2 3 4} {
        link_reference $name $reference
      }
    }
  }
}
foreach endpoint $patch_endpoints {
  lassign $endpoint name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend fixed_points [lindex $reference 1] [center [[find_inst $name] findITerm $pin]]
  }
}

# Each new cell goes to the mean of the pins that it connects to, frozen
# and new, found by repeated averaging from the frozen pins alone.
set place [dict create]
foreach name $new_cells {
  set points [dict get $fixed_points $name]
  if {[llength $points] == 0} {
    set points [list [list [expr {[[$block getCoreArea] xCenter]}] [expr {[[$block getCoreArea] yCenter]}]]]
  }
  dict set place $name [list [tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] \
    [tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] [llength $points]]
  dict set place $name [list [expr {[lindex [dict get $place $name] 0] / [llength $points]}] \
    [expr {[lindex [dict get $place $name] 1] / [llength $points]}]]
}
for {set pass 0} {$pass < 30} {incr pass} {
  set next [dict create]
  foreach name $new_cells {
    set points [concat [dict get $fixed_points $name] [lmap other [dict get $edges $name] {dict get $place $other}]]
    if {[llength $points] == 0} {
      dict set next $name [dict get $place $name]
      continue
    }
    dict set next $name [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  }
  set place $next
}

foreach flop $patch_flops {
  lassign $flop name master pins
  set clock [dict get $pins CLK]
  if {[lindex $clock 0] eq "gate" && [string match new:* [lindex $clock 1]]} {
    dict set place $name [dict get $place [regsub {^new:} [lindex $clock 1] ""]]
  }
}

foreach name $new_cells {
  set master [[ord::get_db] findMaster [dict get $new_masters $name]]
  set inst [odb::dbInst_create $block $master $name]
  lassign [dict get $place $name] x y
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# connections

set net_count 0
proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block eco_net_$::net_count]
}

set tie_count 0
proc tie_net {value place} {
  incr ::tie_count
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {$value ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_tie_$::tie_count]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  set net [new_net]
  [$inst findITerm $pin] connect $net
  return $net
}

proc output_net {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net]
  }
  return [$iterm getNet]
}

# A new load joins the nearest copy of an old net that drives fewer than
# the fanout limit. With every copy full, the load of the nearest copy that
# lies nearest the new one moves to a new buffer on that copy, which the new
# load then shares.
set fanout_buffer sg13g2_buf_2
set fanout_count 0
proc net_with_room {copies place} {
  global max_fanout fanout_count block
  set open {}
  foreach net $copies {
    if {[llength [loads_of $net]] < $max_fanout} {
      lappend open $net
    }
  }
  if {[llength $open] > 0} {
    return [nearest_net $open $place]
  }
  set net [nearest_net $copies $place]
  set moved ""
  foreach load [loads_of $net] {
    if {$moved eq "" || [distance [center $load] $place] < [distance [center $moved] $place]} {
      set moved $load
    }
  }
  incr fanout_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fanout_buffer] eco_fanout_$fanout_count]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  $moved disconnect
  [$buffer findITerm A] connect $net
  set split [odb::dbNet_create $block eco_fanout_net_$fanout_count]
  [$buffer findITerm X] connect $split
  $moved connect $split
  return $split
}

proc reference_net {reference place} {
  switch [lindex $reference 0] {
    old {
      set copies [copies_of [old_net [lindex $reference 1]]]
      if {[llength [[lindex $copies 0] getBTerms]] > 0 && [llength $copies] > 1} {
        set copies [lrange $copies 1 end]
      }
      return [net_with_room $copies $place]
    }
    new {
      return [output_net [lindex $reference 1] [lindex $reference 2]]
    }
    const {
      return [tie_net [lindex $reference 1] $place]
    }
  }
  utl::error FLW 82 "reference $reference is not a data net"
}

proc connect_pin {inst pin reference} {
  set iterm [$inst findITerm $pin]
  set place [center $iterm]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::dropped $old
  }
  $iterm connect [reference_net $reference $place]
}

set dropped {}
foreach cell $patch_cells {
  lassign $cell name master output pins
  output_net $name $output
}
foreach cell $patch_cells {
  lassign $cell name master output pins
  foreach {pin reference} [concat {*}$pins] {
    connect_pin [find_inst $name] $pin $reference
  }
}

# Clock pins. A new register joins the nearest leaf of its clock's tree
# that drives registers and fewer loads than the fanout limit, or a new
# leaf buffer beside that leaf's driver when none has room.
proc tree_nets {net} {
  global cts_buffers
  set nets [list $net]
  foreach load [loads_of $net] {
    set inst [$load getInst]
    set output [[$inst getFirstOutput] getNet]
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] >= 0 && $output ne "NULL"} {
      lappend nets {*}[tree_nets $output]
    }
  }
  return $nets
}

proc clocks_registers {net} {
  foreach load [loads_of $net] {
    if {[[$load getInst] findITerm Q] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set leaf_count 0
set added_leaves {}
proc clock_net {reference place kind} {
  global max_fanout leaf_count added_leaves block
  if {[lindex $reference 0] eq "gate" && [string match new:* [lindex $reference 1]]} {
    return [dict get $::gated_net [regsub {^new:} [lindex $reference 1] ""]]
  }
  if {$kind eq "gate"} {
    return [gate_clock_net [old_net [lindex $reference 1]] $place [lindex $reference 1]]
  }
  set leaves {}
  set open {}
  foreach net [tree_nets [old_net [lindex $reference 1]]] {
    if {[clocks_registers $net]} {
      lappend leaves $net
      if {[llength [loads_of $net]] < $max_fanout} {
        lappend open $net
      }
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 84 "no $kind leaf below $reference"
  }
  if {[llength $open] > 0} {
    return [nearest_net $open $place]
  }
  set sibling [driver_of [nearest_net $leaves $place]]
  incr leaf_count
  set inst [odb::dbInst_create $block [[$sibling getInst] getMaster] eco_clock_leaf_$leaf_count]
  $inst setLocation {*}[[$sibling getInst] getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [[[$sibling getInst] findITerm A] getNet]
  set net [odb::dbNet_create $block eco_clock_leaf_net_$leaf_count]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend added_leaves [$inst getName]
  return $net
}

# A new gate joins the net of its clock's tree from which its registers,
# behind the gate and its buffer, would arrive nearest the middle of the
# spread of their clock, so that they widen the skew least. A net whose driver lies within 150 um serves
# where one puts them within 0.1 ns of it. Otherwise a buffer beside the
# gate takes the clock from the best net within 600 um, because a long wire
# to the gate's own clock pin slows the edge at its registers.
set feed_count 0
set added_feeds {}
proc gate_clock_net {root place candidates} {
  global net_arrival middle gate_delay feed_delay feed_buffer feed_count added_feeds max_fanout block
  set clock core_clk
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq "port"} {
      set clock [lindex $candidate 1]
    }
  }
  set known {}
  foreach net [tree_nets $root] {
    if {[llength [loads_of $net]] < $max_fanout && [dict exists $net_arrival [$net getName]]} {
      lappend known $net
    }
  }
  lassign [best_clock_net $known $place 150.0 [expr {[dict get $middle $clock] - $gate_delay - $feed_delay}]] net gap
  if {$net ne "" && $gap <= 0.1} {
    puts [format "eco: gate clock from %s at %.3f ns, for registers near %.3f ns" [$net getName] \
      [dict get $net_arrival [$net getName]] [dict get $middle $clock]]
    return $net
  }
  lassign [best_clock_net $known $place 600.0 [expr {[dict get $middle $clock] - $gate_delay - 2 * $feed_delay}]] net gap
  if {$net eq ""} {
    utl::error FLW 87 "no timed net of the tree within 600 um has room for a clock gate"
  }
  incr feed_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_buffer] eco_clock_feed_$feed_count]
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set fed [odb::dbNet_create $block eco_clock_feed_net_$feed_count]
  $fed setSigType CLOCK
  [$buffer findITerm X] connect $fed
  lappend added_feeds [$buffer getName]
  puts [format "eco: gate clock through %s from %s at %.3f ns, for registers near %.3f ns" [$buffer getName] \
    [$net getName] [dict get $net_arrival [$net getName]] [dict get $middle $clock]]
  return $fed
}

# the net within a radius whose arrival is nearest a target: {net gap}
proc best_clock_net {nets place radius target} {
  global net_arrival
  set best ""
  set best_gap 0
  foreach net $nets {
    if {[distance [center [driver_of $net]] $place] >= [dbu $radius]} {
      continue
    }
    set gap [expr {abs([dict get $net_arrival [$net getName]] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

proc scan_enable_net {place} {
  global block scan_enable_port
  return [net_with_room [copies_of [[$block findBTerm $scan_enable_port] getNet]] $place]
}

# The clock gate cell is too weak for five registers within the clock
# pin slew limit, so a new gate drives its registers through a buffer.
set drive_count 0
set added_drives {}
set gated_net [dict create]
foreach gate $patch_gates {
  set name [regsub {^new:} [lindex $gate 0] ""]
  set inst [find_inst $name]
  set pins [lrange $gate 1 end]
  output_net $name GCLK
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  incr drive_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $feed_buffer] eco_clock_drive_$drive_count]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$inst findITerm GCLK] getNet]
  set driven [odb::dbNet_create $block eco_clock_drive_net_$drive_count]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  dict set gated_net $name $driven
  lappend added_drives [$buffer getName]
  connect_pin $inst GATE [dict get $pins GATE]
  [$inst findITerm CLK] connect [clock_net [dict get $pins CLK] [center [$inst findITerm CLK]] gate]
  [$inst findITerm SCE] connect [scan_enable_net [center [$inst findITerm SCE]]]
}
foreach flop $patch_flops {
  lassign $flop name master pins
  set inst [find_inst $name]
  output_net $name Q
  connect_pin $inst D [dict get $pins D]
  connect_pin $inst RESET_B [dict get $pins RESET_B]
  [$inst findITerm CLK] connect [clock_net [dict get $pins CLK] [center [$inst findITerm CLK]] register]
  [$inst findITerm SCE] connect [scan_enable_net [center [$inst findITerm SCE]]]
}

# changed inputs of frozen registers, gates and macros
foreach endpoint $patch_endpoints {
  lassign $endpoint name pin reference
  set inst [find_inst $name]
  if {$pin eq "CLK"} {
    set old [[$inst findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    lappend dropped $old
    [$inst findITerm CLK] connect [clock_net $reference [center [$inst findITerm CLK]] register]
  } else {
    connect_pin $inst $pin $reference
  }
}

# Dead logic: cells whose outputs drive nothing any more go, with their
# antenna diodes, back through their inputs. Nets that lost a load keep a
# wire to nowhere, so they are routed again.
set removed {}
set shortened {}
foreach name $patch_removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend dropped [$iterm getNet]
    }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
while {[llength $dropped] > 0} {
  set net [lindex $dropped 0]
  set dropped [lrange $dropped 1 end]
  if {[$block findNet [$net getName]] eq "NULL"} {
    continue
  }
  if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    dict set shortened [$net getName] 1
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[$driver getInst] findITerm CLK] ne "NULL"} {
    dict set shortened [$net getName] 1
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set inst [$driver getInst]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend dropped [$iterm getNet]
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  dict unset shortened [$net getName]
  odb::dbNet_destroy $net
}

# legalize the new cells with every frozen cell locked
legalize_new $before

# new registers join the scan chain that passes nearest
set listing [open $::env(BASE_DIR)/reports/scan_chains.txt r]
set chains {}
while {[gets $listing line] >= 0} {
  lappend chains $line
}
close $listing

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return [expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

foreach flop $patch_flops {
  set inst [find_inst [lindex $flop 0]]
  set clock [clock_root $inst]
  set place [center [$inst findITerm CLK]]
  set best -1
  set best_distance 0
  for {set k 0} {$k < [llength $chains]} {incr k} {
    lassign [split [lindex $chains $k] " "] index chain_clock name
    if {$chain_clock ne $clock} {
      continue
    }
    set gap [distance [center [[find_inst $name] findITerm CLK]] $place]
    if {$best < 0 || $gap < $best_distance} {
      set best $k
      set best_distance $gap
    }
  }
  if {$best < 0} {
    utl::error FLW 83 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  lassign [split [lindex $chains $best] " "] index chain_clock name
  set next [[find_inst $name] findITerm SCD]
  set previous [$next getNet]
  $next disconnect
  [$inst findITerm SCD] connect $previous
  $next connect [[$inst findITerm Q] getNet]
  set chains [linsert $chains $best "$index $clock [$inst getName]"]
  puts "eco: [$inst getName] joins scan chain $index ahead of $name"
}
set listing [open $report_dir/scan_chains.txt w]
foreach line $chains {
  puts $listing $line
}
close $listing

# A net of the patch that drives more than the fanout limit, as the new
# netlist may, is split among buffers beside groups of its loads, ordered
# by x, and the buffers are legalized with every other cell locked.
set split_count 0
set split_buffers {}
set before_split [cell_states]
foreach net [$block getNets] {
  set loads [loads_of $net]
  set driver [driver_of $net]
  if {[llength $loads] <= $max_fanout || $driver eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [dict exists $before [[$driver getInst] getName]]} {
    continue
  }
  set sorted [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $loads]
  set groups [expr {([llength $sorted] + $max_fanout - 1) / $max_fanout}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    incr split_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $fanout_buffer] eco_split_$split_count]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [center $load] 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex [center $load] 1}]] / [llength $group]}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_split_net_$split_count]
    foreach load $group {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lappend split_buffers [$buffer getName]
  }
}
if {$split_count > 0} {
  legalize_new $before_split
}

# route the touched nets again
set rerouted [unroute_changed_cells $before]
dict for {name value} $shortened {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
global_route -end_incremental
puts "eco: [llength $new_cells] cells copied or new, $tie_count ties, $fanout_count fanout buffers, $split_count split buffers,\
 [llength $added_leaves] clock leaves added,\
 [llength $removed] cells removed, $rerouted nets rerouted"

set summary [open $report_dir/8_patch_cells.rpt w]
foreach name $new_cells {
  puts $summary "added $name [dict get $new_masters $name]"
}
foreach name [concat $added_feeds $added_drives] {
  puts $summary "added $name $feed_buffer"
}
foreach name $added_leaves {
  puts $summary "added $name [[[$block findInst $name] getMaster] getName]"
}
for {set buffer 1} {$buffer <= $fanout_count} {incr buffer} {
  puts $summary "added eco_fanout_$buffer $fanout_buffer"
}
foreach name $split_buffers {
  puts $summary "added $name $fanout_buffer"
}
for {set tie 1} {$tie <= $tie_count} {incr tie} {
  puts $summary "added eco_tie_$tie [[[$block findInst eco_tie_$tie] getMaster] getName]"
}
foreach entry $removed {
  puts $summary "removed [join $entry]"
}
close $summary

set_thread_count $route_thread_count
route_with_antennas 8_patch
filler_placement $fill_masters
check_placement
global_connect
write_route_summary 8_patch
write_db $build_dir/8_1_patch.odb
