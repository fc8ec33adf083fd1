set input 2_floorplan.odb
source flow/load.tcl

# BUFFERS
# Synthesis buffers go, since repair buffers the placed nets again. Ports get their own buffers.
remove_buffers
buffer_ports

# buffer_ports passes over scan_en, and repair leaves a port's own net alone, so it gets a buffer here.
insert_buffer -net scan_en -buffer_cell $::env(SCAN_EN_BUFFER) -buffer_name scan_en_port_buffer

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $::env(OUT_DIR)/reports/3_1_gpl_slack.txt
report_tns >> $::env(OUT_DIR)/reports/3_1_gpl_slack.txt
report_design_area

# Cells added by repair take their supplies from the rules stored with the grid
global_connect
write_db $::env(OUT_DIR)/3_1_place_gp.odb
