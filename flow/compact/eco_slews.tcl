# Slow register clock pins, a step of the ECO rounds (flow/scripts/eco.tcl)
# for release 2.0, whose make targets name this script (ECO_SLEWS) and whose
# settings give eco_leaf_slew. On one release 2.0 layout, 16 register clock
# pins read over sign-off's 150 ps at the typical corner, on nets that
# legalization had drawn round a macro: a leaf buffer 190 um from its five
# registers, across a band buffer (262 ps), and branch buffers that drive
# leaf buffers on one side of a macro and a single register on the other.
# A register clock pin over eco_leaf_slew at the slow corner is mended in one
# of two ways:
# - a leaf buffer (one that drives register clock pins alone, no clock gate)
#   more than 20 um from the mean location of its registers is moved there,
#   so that its parent, a larger buffer, drives the long wire; a scratch move
#   of the buffer above gave its registers 21.6 ps at the typical corner;
# - a register on a net that also drives tree buffers or gates gets a small
#   buffer beside its clock pin, which sees a short wire.
# A clock gate's own clock pin is left as it is, since a buffer there would
# delay its whole subtree.
proc mend_clock_pin_slews {round apply} {
  global block cts_buffers eco_leaf_slew report_dir
  set log [open $report_dir/5_eco_slews_round$round.rpt w]
  puts $log [format "%-60s %9s %11s %s" driver_or_pin slew_ns distance_um change]
  set units [$block getDbUnitsPerMicron]
  set changed 0
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cts_buffers [[$inst getMaster] getName]] < 0} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set others 0
    set macros 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        incr macros
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$load findITerm GCLK] eq "NULL"} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {$macros > 0 || [llength $registers] == 0} {
      continue
    }
    set slow {}
    set worst 0.0
    foreach iterm $registers {
      set name [[$iterm getInst] getName]/CLK
      set slew [get_property [sta_pin $name] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > $eco_leaf_slew} {
        lappend slow [list $iterm $name $slew]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    if {$others == 0} {
      set sum_x 0
      set sum_y 0
      foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set mean_x [expr {$sum_x / [llength $registers]}]
      set mean_y [expr {$sum_y / [llength $registers]}]
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $mean_x) + abs($y - $mean_y)) / double($units)}]
      if {$distance <= 20} {
        puts $log [format "%-60s %9.3f %11.1f %s" [$inst getName] $worst $distance "none, beside its registers"]
        continue
      }
      incr changed
      puts $log [format "%-60s %9.3f %11.1f %s" [$inst getName] $worst $distance "leaf moved"]
      if {$apply} {
        $inst setLocation $mean_x $mean_y
      }
    } else {
      foreach entry $slow {
        lassign $entry iterm name slew
        lassign [$inst getLocation] x y
        lassign [[$iterm getInst] getLocation] reg_x reg_y
        set distance [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($units)}]
        incr changed
        puts $log [format "%-60s %9.3f %11.1f %s" $name $slew $distance "buffer beside the pin"]
        if {$apply} {
          insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [sta_pin $name] -location [beside $iterm] \
            -buffer_name eco_slew -net_name eco_slew
        }
      }
    }
  }
  close $log
  sta::worst_slack_cmd max
  return $changed
}
