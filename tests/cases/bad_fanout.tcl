# A ninth load on a net that drives eight: a spare input joins it.
read_db $::env(ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
    continue
  }
  set loads [llength [lsearch -all -inline [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
  if {$loads == 8} {
    break
  }
}
set iterm [[$block findInst spare_c001_and1] findITerm A]
$iterm disconnect
$iterm connect $net
puts "bad_fanout: spare_c001_and1/A joins [$net getName]"
write_db $::env(BAD_ODB)
