# CLOCKS
# The tester drives each clock pin with a shift clock of its own, all in phase. Each keeps the
# name of its functional clock, so that port budgets count from that clock's own tree.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name lane_clk -period 10000 [get_ports lane_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lane_edge [at_mean_arrival lane_clk]

# DATA PORTS
# Half of the shift cycle is left outside the lane. That covers the tester's 4 ns at the
# top's pins with the top's port buffers, or the top's own half where a port meets top logic.
# The resets are held still during a shift, so they are timed like the other pins. Each port
# is timed on the clock that it has in functional operation.
set core_inputs [get_ports {scan_in* sym_in* sym_valid cap_slot* core_rst_n tload_req tload_addr* tload_data*}]
set core_outputs [get_ports {scan_out* cap_window* cap_valid status_overflow}]
set lane_outputs [get_ports {dac_code* tload_ack status_underflow}]
set_input_delay {*}$core_edge -max 5000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$lane_edge -max 5000 [get_ports lane_rst_n]
set_input_delay {*}$lane_edge -min 0 [get_ports lane_rst_n]
set_output_delay {*}$lane_edge -max 5000 $lane_outputs
set_output_delay {*}$lane_edge -min 0 $lane_outputs

# SCAN ENABLE
# scan_en is high for the whole of a shift, but it is timed as a tester pin and not held
# by case analysis. With SE at a constant 1 the kit's ICG model keeps only its falling arc
# to GCLK, which would leave the correction tables and the level map untimed. The scan
# flops' checks on D and SI do not depend on SE in the kit's models.
set_input_delay {*}$core_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# CROSSINGS
# While scan_en is high every register loads its SI pin, so the functional D pin of a
# crossing's first register carries nothing during a shift. Those D pins keep their setup
# check against the shift period but have no hold check, as in functional operation. The
# chain hops between core_clk and lane_clk end on SI pins and keep both checks.

# FIFO write pointer into lane_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.u_write_gray_sync.stage1*/D]

# FIFO read pointer back into core_clk
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins u_fifo.u_read_gray_sync.stage1*/D]

# FIFO words into lane_clk
set_false_path -hold -from [get_cells u_fifo.memory*] -to [get_clocks lane_clk]

# Core reset into its lane_clk synchronizer, and the lane reset into its own. The resets are
# held still during a shift as well.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_fifo.u_core_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports lane_rst_n] -to [get_pins u_lane_rst_sync.stage1*/D]

# Synchronized lane reset into core_clk
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins u_fifo.u_lane_rst_sync.stage1*/D]

# Table-load request, address and data into lane_clk
set_false_path -hold -from [get_ports tload_req] -to [get_pins u_load.u_req_sync.stage1*/D]
set_false_path -hold -from [get_ports {tload_addr* tload_data*}] -to [get_clocks lane_clk]
