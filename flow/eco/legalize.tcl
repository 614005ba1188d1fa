# Legalizes the cells that are not keys of before, with every other cell
# locked, and gives those back their placement status.
proc legalize_new {before} {
  global pad_sites
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -global -left $pad_sites -right $pad_sites
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
