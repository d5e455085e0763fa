read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(VERILOG_FILE)
