# CLOCKS
# The tester drives every clock pin with its own shift clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN_CLK: TESTER PINS
# Half of the shift cycle is left outside the lane. That covers the tester's 4 ns at the
# top's pins with the top's port buffers. The tester changes its pins no sooner than 1 ns
# after the shift edge, and the lane's registers are clocked at most 595 ps after the top's
# clock pins, so these pins keep 400 ps of hold. lane_rst_n is held still during a shift.
set tester_inputs [get_ports {scan_in* sym_in* sym_valid lane_rst_n}]
set_input_delay {*}$scan_edge -max 5000 $tester_inputs
set_input_delay {*}$scan_edge -min 400 $tester_inputs

# SCAN_CLK: TOP LOGIC
# These pins meet the top's registers, which get the other half of the cycle.
set top_inputs [get_ports {cap_slot* core_rst_n tload_req tload_addr* tload_data*}]
set data_outputs [get_ports {scan_out* dac_code* tload_ack status_underflow}]
set_input_delay {*}$scan_edge -max 5000 $top_inputs
set_input_delay {*}$scan_edge -min 0 $top_inputs
set_output_delay {*}$scan_edge -max 5000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# The capture window and the overflow flag meet only functional D pins of the top, which
# carry nothing while scan_en is high. Their hold budget leaves 50 ps to the top's side,
# and flat timing checks the whole path.
set capture_outputs [get_ports {cap_window* cap_valid status_overflow}]
set_output_delay {*}$scan_edge -max 5000 $capture_outputs
set_output_delay {*}$scan_edge -min 50 $capture_outputs

# SCAN_CLK: SCAN ENABLE
# scan_en is high for the whole of a shift, but it is timed as a tester pin and not held
# by case analysis. With SE at a constant 1 the kit's ICG model keeps only its falling arc
# to GCLK, which would leave the correction tables and the level map untimed. The scan
# flops' checks on D and SI do not depend on SE in the kit's models.
set_input_delay {*}$scan_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$scan_edge -min 400 [get_ports scan_en]

# CROSSINGS
# While scan_en is high every scan flop loads its SI pin, so the D pin of a crossing's first
# register carries nothing during a shift. Its hold check is left out, as in functional
# operation, and a crossing from a port keeps a bound of one shift cycle. The scan flush
# holds every D pin unknown and shows that no chain depends on one (tb/gate/scan_flush_tb.sv).
set crossing_d_pins [get_pins {u_fifo.u_write_gray_sync.stage1*/D u_fifo.u_read_gray_sync.stage1*/D
  u_fifo.u_lane_rst_sync.stage1*/D read_sym*/D read_valid*/D}]
set_false_path -hold -to $crossing_d_pins

# Core reset and table load from the top's registers into lane_clk
set load_d_pins [get_pins {u_fifo.u_core_rst_sync.stage1*/D u_load.u_req_sync.stage1*/D load_addr*/D load_data*/D
  g_table*.u_table.write_index*/D g_table*.u_table.write_data*/D}]
set load_ports [get_ports {core_rst_n tload_req tload_addr* tload_data*}]
set_max_delay -ignore_clock_latency 10000 -from $load_ports -to $load_d_pins
set_false_path -hold -from $load_ports -to $load_d_pins
