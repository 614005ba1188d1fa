source flow/scripts/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# 800 flip-flops moved from their gates to the clock port's net
set root [[$block findBTerm core_clk] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 800} {
    break
  }
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root
    incr moved
  }
}

write_db $::env(BAD_ODB)
