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

# and the die one site wider than the frozen box, with the core's aspect
# unchanged by it
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + [dbu $site_width]}] [$die yMax]
$block setDieArea $wider

write_db $::env(BAD_ODB)
