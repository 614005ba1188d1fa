# Slew and capacitance misses on the parasitics loaded now, as
# {macro_inputs nets}. A macro's clock pin counts among the macro inputs
# only with with_clock_pins, and other clock nets never count.
proc drv_misses {with_clock_pins} {
  set block [ord::get_db_block]
  tee -variable drv_report -quiet {report_check_types -max_slew -max_capacitance -violators}
  set macro_inputs {}
  set driven {}
  foreach line [split $drv_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }

    # the database keeps bus brackets escaped in instance names
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }

    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set macro_input [expr {[[$inst getMaster] isBlock] && [$iterm isInputSignal]}]
    if {[$net getSigType] eq "CLOCK" && !($macro_input && $with_clock_pins)} {
      continue
    }
    if {$macro_input} {
      dict set macro_inputs $inst_name/$pin_name $iterm
    } else {
      dict set driven [$net getName] $net
    }
  }
  return [list $macro_inputs $driven]
}
