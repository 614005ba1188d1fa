source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# the top calibration macro dropped onto the middle one, off the grid
lassign [insts_of_master $cal_master] low middle top
$top setPlacementStatus PLACED
lassign [$middle getLocation] x y
$top setLocation [expr {$x + 3}] [expr {$y + 50000}]
$top setPlacementStatus FIRM

# one cell off its supply
[[lindex [insts_of_master sg13g2_tiehi] 0] findITerm VDD] disconnect

write_db $::env(BAD_ODB)
