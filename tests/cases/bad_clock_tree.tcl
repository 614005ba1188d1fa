source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# two delay cells in front of the clock pin of one lane accumulator flop
set flop ""
foreach inst [$block getInsts] {
  if {[string first "u_lane.acc" [$inst getName]] >= 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  utl::error FLW 90 "no lane accumulator flop"
}
set clock_pin [$flop findITerm CLK]
lassign [$flop getLocation] x y
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set net [$clock_pin getNet]
foreach index {1 2} {
  set delay [odb::dbInst_create $block $master bad_clock_delay$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block bad_clock_delay_net$index]
  [$delay findITerm X] connect $net
}
$clock_pin disconnect
$clock_pin connect $net

write_db $::env(BAD_ODB)
