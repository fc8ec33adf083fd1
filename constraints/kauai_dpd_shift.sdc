# CLOCKS
# The tester drives every clock pin with its own shift clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk* obs_clk apb_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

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
set scan_edge [at_mean_arrival scan_clk]

# SCAN_CLK: DATA PORTS
# The tester drives and strobes every data pin within 4 ns of its 10 ns cycle, which
# leaves 5.7 ns on chip after uncertainty for a chain end and its port buffer. The resets
# are held still during a shift, so they are timed like the other pins.
set data_inputs [get_ports {host_sym* host_valid* mon_data* mon_valid apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in* core_rst_n lane_rst_n* obs_rst_n apb_rst_n}]
set_input_delay {*}$scan_edge -max 4000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# SCAN_CLK: SCAN ENABLE
# scan_en is high for the whole of a shift, but it is timed as a tester pin and not held
# by case analysis. With SE at a constant 1 the kit's ICG model keeps only its falling arc
# to GCLK, which would leave every register behind a clock gate untimed. The scan flops'
# checks on D and SI do not depend on SE in the kit's models.
set_input_delay {*}$scan_edge -max 4000 [get_ports scan_en]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_en]

# CROSSINGS
# While scan_en is high every scan flop loads its SI pin, so the D pin of a synchronizer's
# first register carries nothing during a shift. Its hold check is left out there, as in
# functional operation, and its setup stays. The scan flush holds every D pin unknown and
# shows that no chain depends on one (tb/gate/scan_flush_tb.sv).
set sync_d_pins [get_pins {u_capture_ctrl.u_obs_sync.stage1*/D u_core_ctrl.u_apb_sync.stage1*/D
  u_apb_regs.u_core_sync.stage1*/D u_obs_capture.u_core_sync.stage1*/D u_obs_capture.u_marker_sync.stage1*/D
  u_tload_ack_sync.stage1*/D u_underflow_sync.stage1*/D}]
set_false_path -hold -to $sync_d_pins
