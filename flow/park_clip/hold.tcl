# OpenROAD's own DEF carries the soft placement blockages of the channels in
# a form that its reader refuses (DEFPARS-6543), so the scratch copy leaves
# them out. Routing does not read them.
proc write_scratch_def {source target} {
  set input [open $source r]
  set output [open $target w]
  set skip 0
  while {[gets $input line] >= 0} {
    if {[string match "BLOCKAGES *" $line]} {
      set skip 1
    }
    if {!$skip} {
      puts $output $line
    }
    if {[string match "END BLOCKAGES*" $line]} {
      set skip 0
    }
  }
  close $input
  close $output
}

# Every signal net outside free_nets (a dict keyed by name) becomes special,
# its wire turned into special boxes of the same shapes, so that the router
# neither routes it nor rips it up. Returns the number of held nets.
proc hold_wiring {free_nets} {
  set block [ord::get_db_block]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $free_nets [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set special_wire [odb::dbSWire_create $net ROUTED]
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special_wire $via $x $y NONE
          } else {
            odb::dbSBox_create $special_wire [$shape getTechLayer] \
              [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}
