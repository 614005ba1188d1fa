# The incremental route of the stages that edit a routed layout (repair
# after routing, ECO, spares), each in a session of its own. Sourced after
# back_end.tcl.

# The incremental global route of a session of its own starts from the
# guides in the database and a grid of its own. It is given the layer
# adjustments of the global route stage, and no Metal2 to Metal4 over the
# macros, whose Metal4 power pins leave no track across them: a clock net that
# a moved buffer had to route across u_band_ram0 was otherwise guided over it,
# where the detailed router left shorts to VSS. The grid is set up before the
# first incremental route of the session.
proc incremental_route_grid {} {
  global route_adjustment
  foreach layer [dict keys $route_adjustment] {
    set_global_routing_layer_adjustment $layer [dict get $route_adjustment $layer]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
      set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \
        -layer $layer -adjustment 1.0
    }
  }
}

# A net whose wire a repair or ECO round destroyed is made anew, with its type and
# non-default rule, so that the incremental global route takes it as a new
# net. Otherwise it keeps guides that no longer fit its pins, or none: an
# early-register buffer's net that insert_buffer had made in the same round
# was left without guides, and so without a wire, 17 times in one run.
proc renew_net {net} {
  set name [$net getName]
  set type [$net getSigType]
  set rule [$net getNonDefaultRule]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach term [concat $iterms $bterms] {
    $term disconnect
  }
  odb::dbNet_destroy $net
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType $type
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  foreach term [concat $iterms $bterms] {
    $term connect $net
  }
  return $net
}

# Signal and clock nets with two pins or more and no wire: after the
# detailed route of a repair or ECO round there must be none.
proc unwired_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend found [$net getName]
    }
  }
  return $found
}

# The incremental route of a repair or ECO round, once the edits are placed:
# the nets of changed cells lose their wires and are made anew, the global
# route takes them up and the detailed router routes them, and a net left
# without a wire stops the stage. Returns the number of nets rerouted.
proc reroute_changed_cells {before stage} {
  global route_thread_count
  set rerouted [unroute_changed_cells $before]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      renew_net $net
    }
  }
  global_route -end_incremental
  set_thread_count $route_thread_count
  route_with_antennas $stage
  set unwired [unwired_nets]
  if {[llength $unwired] > 0} {
    utl::error FLW 41 "$stage: [llength $unwired] nets have no wire after the detailed route: [lrange $unwired 0 9]"
  }
  return $rerouted
}
