source flow/scripts/settings.tcl
read_db $::env(ODB)

# an obstruction of the block on the chip's layer
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal2] 0 0 20000 20000

write_db $::env(BAD_ODB)
