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

# The router's minimum-area patches, which the path iterator leaves out, as
# {layer x1 y1 x2 y2} lists. The decoder gives their offsets only in the raw
# data, where each is opcode 14 and four values from the point before it.
proc wire_patches {wire} {
  set tech [ord::get_db_tech]
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend raw $index
    }
  }
  set patches {}
  set points {}
  set layer ""
  set point {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
        set point [dict get $points [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_POINT {
        set point [$decoder getPoint]
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint_ext] 0 1]
        dict set points [$decoder getJunctionId] $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        dict set points [$decoder getJunctionId] $point
        set layer [[$decoder getTechVia] getTopLayer]
      } \
      $odb::dbWireDecoder_VIA {
        dict set points [$decoder getJunctionId] $point
        set layer [[$decoder getVia] getTopLayer]
      } \
      $odb::dbWireDecoder_RECT {
        set raw [lassign $raw index]
        lassign $point x y
        lappend patches [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
  }
  return $patches
}

# Every signal net outside free_nets (a dict keyed by name) becomes special,
# its wire turned into special boxes of the same shapes, patches included, so
# that the router neither routes it nor rips it up. Returns the number of
# held nets.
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
      foreach patch [wire_patches $wire] {
        odb::dbSBox_create $special_wire {*}$patch NONE
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return $held
}
