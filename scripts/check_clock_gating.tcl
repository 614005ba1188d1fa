source flow/scripts/settings.tcl

set gated_limit 0.90

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the first clock gate above a register, through buffers and inverters:
# {gate name} or {port name} or {other cell}
proc clock_source {inst} {
  global clock_gate_master
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list other "undriven net [$net getName]"]
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    if {$master_name eq $clock_gate_master} {
      return [list gate [$cell getName]]
    }
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]} {
      return [list other "[$cell getName] ($master_name)"]
    }
    set net [[lindex [lmap iterm [$cell getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0] getNet]
  }
  return [list other "[$inst getName] has no clock net"]
}

proc run_checks {} {
  global gated_limit clock_gate_master

  set odb_file [env_or ODB $::build_dir/6_final.odb]
  read_db $odb_file
  set block [ord::get_db_block]

  set flops 0
  set gated 0
  set gates {}
  set ungated {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_*df* [$master getName]]} {
      continue
    }
    incr flops
    lassign [clock_source $inst] kind name
    if {$kind eq "gate"} {
      incr gated
      dict incr gates $name
    } else {
      dict lappend ungated "$kind $name" [$inst getName]
    }
  }
  if {$flops == 0} {
    error "no flip-flops in [file tail $odb_file]"
  }

  set share [expr {double($gated) / $flops}]
  puts "INFO database [file tail $odb_file]: $flops flip-flops, [dict size $gates] clock gates ($clock_gate_master) drive $gated of them"
  dict for {source names} $ungated {
    set groups {}
    foreach name $names {
      dict incr groups [lindex [split $name .] 0]
    }
    set largest [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 11]
    puts "INFO ungated from $source: [llength $names] flip-flops, by unit or register: $largest"
  }
  set ok [expr {$share >= $gated_limit}]
  puts [format "%s clock_gating: %.1f%% of flip-flops behind a clock gate (%d of %d), limit %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $share}] $gated $flops [expr {100 * $gated_limit}]]
  return $ok
}

if {[catch {run_checks} ok]} {
  puts "FAIL clock_gating: cannot complete: $ok"
  exit 1
}
exit [expr {$ok ? 0 : 1}]
