# The netlist of a database, for sta sessions that read the top with the lanes flat.
read_db $::env(OUT_DIR)/$::env(INPUT)
write_verilog $::env(OUT_DIR)/[file rootname $::env(INPUT)].v
