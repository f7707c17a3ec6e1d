read_db $::env(STAGE_DB)
write_verilog [file rootname $::env(STAGE_DB)].v
