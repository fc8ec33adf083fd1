# CLOCKS
# The tester drives each clock pin with a shift clock of its own, all in phase. Each keeps the
# name of its functional clock, so that port budgets count from that clock's own tree.
create_clock -name core_clk -period 10000 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 10000 [get_ports lane_clk$lane]
}
create_clock -name obs_clk -period 10000 [get_ports obs_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set obs_edge [at_mean_arrival obs_clk]
set apb_edge [at_mean_arrival apb_clk]

# DATA PORTS
# The tester drives and strobes every data pin within 4 ns of its 10 ns cycle, which
# leaves 5.7 ns on chip after uncertainty for a chain end and its port buffer. The resets
# are held still during a shift, so they are timed like the other pins. Each port is timed
# on the clock that it has in functional operation, and chain 19 on apb_clk.
set core_inputs [get_ports {host_sym* host_valid* core_rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set obs_inputs [get_ports {mon_data* mon_valid obs_rst_n}]
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_rst_n scan_in[19]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[19]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$obs_edge -max 4000 $obs_inputs
set_input_delay {*}$obs_edge -min 0 $obs_inputs
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Every lane_clk register sits inside a lane, and the mean arrival leaves hardened blocks
# out, so the DAC codes and lane resets count from the clock port.
foreach lane {0 1 2 3} {
  set lane_edge [at_mean_arrival lane_clk$lane]
  set_input_delay {*}$lane_edge -max 4000 [get_ports lane_rst_n$lane]
  set_input_delay {*}$lane_edge -min 0 [get_ports lane_rst_n$lane]
  set_output_delay {*}$lane_edge -max 4000 [get_ports dac_code$lane*]
  set_output_delay {*}$lane_edge -min 0 [get_ports dac_code$lane*]
}

# SCAN ENABLE
# scan_en is high for the whole of a shift, but it is timed as a tester pin and not held
# by case analysis. With SE at a constant 1 the kit's ICG model keeps only its falling arc
# to GCLK, which would leave every register behind a clock gate untimed. The scan flops'
# checks on D and SI do not depend on SE in the kit's models.
set_input_delay {*}$core_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# CROSSINGS
# While scan_en is high every register loads its SI pin, so the functional D pin of a
# crossing's first register carries nothing during a shift. Those paths keep their setup
# check against the shift period but have no hold check, as in functional operation. The
# chain hops between clocks end on SI pins and keep both checks.

# Reset ports into their synchronizers. The resets are held still during a shift as well.
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports obs_rst_n] -to [get_pins u_obs_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports apb_rst_n] -to [get_pins u_apb_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports lane_rst_n*] -to [get_pins u_lane*/lane_rst_n]

# Table-load request, address and data into the lanes
set lane_load_pins [get_pins {u_lane*/tload_req u_lane*/tload_addr* u_lane*/tload_data*}]
set_false_path -hold -from [get_clocks core_clk] -to $lane_load_pins

# Synchronized core reset into the lanes' lane_clk synchronizers
set_false_path -hold -from [get_cells core_rst_sync_n*] -to [get_clocks lane_clk*]

# Table-load acknowledge and underflow into core_clk
set lane_level_pins [get_pins {u_lane*/tload_ack u_lane*/status_underflow}]
set lane_level_syncs [get_pins {u_tload_ack_sync.stage1*/D u_underflow_sync.stage1*/D}]
set_false_path -hold -through $lane_level_pins -to $lane_level_syncs

# APB command and access handshakes into core_clk
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins u_core_ctrl.u_apb_sync.stage1*/D]
set apb_held [get_cells {cmd_op* cmd_lane* cmd_step* cmd_slot* cmd_offset* cmd_phase* cmd_load_addr* cmd_load_data* acc_addr* acc_wdata* acc_write* acc_seg*}]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# Acknowledges and held results back into apb_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_apb_regs.u_core_sync.stage1*/D]
set core_held [get_cells {cmd_error* acc_rdata*}]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]

# Capture control into obs_clk
set obs_syncs [get_pins {u_obs_capture.u_core_sync.stage1*/D u_obs_capture.u_marker_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to $obs_syncs
set_false_path -hold -from [get_cells cap_start*] -to [get_clocks obs_clk]

# Alignment and done back into core_clk
set_false_path -hold -from [get_clocks obs_clk] -to [get_pins u_capture_ctrl.u_obs_sync.stage1*/D]
