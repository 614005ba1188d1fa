source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# upper band buffer mirrored, so both buffers face up
set upper [lindex [lsort -real -index 1 [lmap inst [insts_of_master $band_master] {list $inst [lindex [$inst getLocation] 1]}]] end 0]
set x [[$upper getBBox] xMin]
set y [[$upper getBBox] yMin]
$upper setPlacementStatus PLACED
$upper setOrient MX
lassign [$upper getLocation] origin_x origin_y
$upper setLocation [expr {$origin_x + $x - [[$upper getBBox] xMin]}] [expr {$origin_y + $y - [[$upper getBBox] yMin]}]
$upper setPlacementStatus FIRM

# pixel valid on the north edge
set pin [lindex [[$block findBTerm pix_valid] getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $shape
odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 200}] [expr {[$die xMax] / 2 + 200}] [$die yMax]

# two ingress pins swapped along the west edge
set first [lindex [[$block findBTerm "afe_in_data\[0\]"] getBPins] 0]
set second [lindex [[$block findBTerm "afe_in_data\[1\]"] getBPins] 0]
set first_shape [lindex [$first getBoxes] 0]
set second_shape [lindex [$second getBoxes] 0]
set first_rect [list [$first_shape getTechLayer] [$first_shape xMin] [$first_shape yMin] [$first_shape xMax] [$first_shape yMax]]
set second_rect [list [$second_shape getTechLayer] [$second_shape xMin] [$second_shape yMin] [$second_shape xMax] [$second_shape yMax]]
odb::dbBox_destroy $first_shape
odb::dbBox_destroy $second_shape
odb::dbBox_create $first {*}$second_rect
odb::dbBox_create $second {*}$first_rect

# a cell inside the keep-out of the lowest calibration macro
set cal [lindex [lsort -real -index 1 [lmap inst [insts_of_master $cal_master] {list $inst [lindex [$inst getLocation] 1]}]] 0 0]
set cal_box [$cal getBBox]
set victim [lindex [insts_of_master sg13g2_tielo] 0]
$victim setLocation [expr {[$cal_box xMin] + 100000}] [expr {[$cal_box yMax] + 5000}]

# the first stage of a host-side synchronizer moved to the end of the hclk chain
set stage [lindex [lmap inst [$block getInsts] {
  expr {[string match "u_ahb_port.$sync_first_stage" [$inst getName]] ? $inst : [continue]}
}] 0]
set stage_q [[$stage findITerm Q] getNet]
set stage_in [$stage findITerm SCD]
set follower ""
foreach iterm [$stage_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set follower $iterm
  }
}
set out_buffer [lindex [lmap iterm [[[$block findBTerm "$scan_out_port\[4\]"] getNet] getITerms] {
  expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
}] 0]
set buffer_in [$out_buffer findITerm A]
set last_q [$buffer_in getNet]
set before [$stage_in getNet]
$follower disconnect
$follower connect $before
$stage_in disconnect
$stage_in connect $last_q
$buffer_in disconnect
$buffer_in connect $stage_q

# an obstruction on the chip's layer
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal2] 0 0 10000 10000

write_db $::env(BAD_ODB)
