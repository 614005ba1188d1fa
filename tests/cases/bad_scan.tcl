source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# the scan inputs of the 700th flops of chains 0 and 1 crossed
set listing [open $build_dir/reports/scan_chains.txt r]
set crossed {}
set position [dict create]
foreach line [split [read $listing] \n] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    continue
  }
  lassign $fields chain clock name
  dict incr position $chain
  if {$chain in {0 1} && [dict get $position $chain] == 700} {
    dict set crossed $chain [[$block findInst $name] findITerm SCD]
  }
}
close $listing

set first [dict get $crossed 0]
set second [dict get $crossed 1]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_verilog -remove_cells $fill_masters $::env(NETLIST)
