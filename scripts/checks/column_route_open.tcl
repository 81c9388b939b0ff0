read_db $::env(COLUMN_ROUTE_ODB)
set net [[ord::get_db_block] findNet slice_0_clk]
odb::dbWire_destroy [$net getWire]
write_db $::env(COLUMN_ROUTE_OPEN_ODB)
