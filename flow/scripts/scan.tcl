source flow/scripts/settings.tcl
load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]

# scan_replace crashes once the power grid exists, so flops are swapped here
# and stitched after global placement
scan_replace

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[lsearch -exact [dict values $scan_masters] $master_name] >= 0} {
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
  } elseif {[dict exists $scan_masters $master_name]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops] > 0} {
  utl::error FLW 10 "flops left without scan: [lrange $plain_flops 0 9]"
}

# gates from synthesis come with the test enable tied low
set gates 0
foreach inst [insts_of_master $clock_gate_master] {
  set enable [$inst findITerm SCE]
  set tie_net [$enable getNet]
  if {$tie_net ne "NULL" && $tie_net ne $scan_enable} {
    $enable disconnect
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    $enable connect $scan_enable
    incr gates
  }
}
puts "scan: $scan_flops scan flops, $gates clock gates moved to $scan_enable_port"

write_db $build_dir/3_scan.odb
