source flow/scripts/settings.tcl
load_stage $build_dir/4_1_global.odb
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port that clocks a register, through clock gates and buffers
proc clock_port {inst} {
  global clock_gate_master
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {$master_name eq $clock_gate_master} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master_name]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

# One column in bins of about the flop pitch, alternating in x, from top
# to bottom or back up.
proc snake {insts downward} {
  set bin [dbu 30.0]
  set bins [dict create]
  foreach inst $insts {
    lassign [center $inst] x y
    dict lappend bins [expr {$y / $bin}] $inst
  }
  set order {}
  set keys [lsort -integer [dict keys $bins]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set flip 0
  foreach key $keys {
    set row [lsort -command by_x [dict get $bins $key]]
    if {$flip} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set flip [expr {!$flip}]
  }
  return $order
}

# down the west half of a strip and back up the east half, so that both
# ends lie by the scan ports on the north edge
proc chain_order {insts} {
  set sorted [lsort -command by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] [snake [lrange $sorted $half end] 0]]
}

# a chain never ends on the first stage of a synchronizer
proc keep_off_end {order} {
  global sync_first_stage
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![string match $sync_first_stage [[lindex $order $i] getName]]} {
      break
    }
  }
  if {$i < 0} {
    utl::error FLW 20 "chain holds only synchronizer first stages"
  }
  if {$i < $last} {
    set tail [lindex $order $i]
    set order [lreplace $order $i $i]
    lappend order $tail
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 21 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

# remove the tie cell, and any buffer after it, that drove a scan output
proc drop_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [driver_of $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    set net NULL
    if {[string match sg13g2_buf_* $master_name]} {
      set net [[$cell findITerm A] getNet]
    } elseif {![string match sg13g2_tie* $master_name]} {
      utl::error FLW 22 "scan output was driven by [$cell getName]"
    }
    odb::dbInst_destroy $cell
  }
}

# scan flops by clock
set scan_cells [dict values $scan_masters]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $scan_chains $clock]} {
    utl::error FLW 23 "[$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend domains $clock $inst
}

file mkdir $report_dir
set listing [open $report_dir/scan_chains.txt w]
dict for {clock indices} $scan_chains {
  set flops [lsort -command by_x [dict get $domains $clock]]
  set count [llength $indices]
  set total [llength $flops]
  for {set k 0} {$k < $count} {incr k} {
    set index [lindex $indices $k]
    set first [expr {$k * $total / $count}]
    set next [expr {($k + 1) * $total / $count}]
    set order [keep_off_end [chain_order [lrange $flops $first [expr {$next - 1}]]]]

    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $order {
      set data_in [$inst findITerm SCD]
      $data_in disconnect
      $data_in connect $previous
      set previous [output_net $inst]
    }
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      drop_unloaded $tie_net
    }
    $out_port connect $previous

    puts "scan chain $index on $clock: [llength $order] flops"
    foreach inst $order {
      puts $listing "$index $clock [$inst getName]"
    }
  }
}
close $listing

write_db $build_dir/4_2_stitch.odb
