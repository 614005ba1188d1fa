source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# the top fifth of the core and its rows removed, which makes it about 2:1
set core [$block getCoreArea]
set cut [expr {[$core yMax] - [$core dy] / 5}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $cut} {
    odb::dbRow_destroy $row
  }
}
set shorter [odb::Rect]
$shorter init [$core xMin] [$core yMin] [$core xMax] $cut
$block setCoreArea $shorter

write_db $::env(BAD_ODB)
