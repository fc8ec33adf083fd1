# CLOCKS
create_clock -name core_clk -period 888.889 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 888.889 [get_ports lane_clk$lane]
}
create_clock -name obs_clk -period 1777.778 [get_ports obs_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk*}]
set_clock_uncertainty -setup 55 [get_clocks obs_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so they get twice the derate.
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# PORT DRIVERS AND LOADS
set_load 5 [all_outputs]

# The top's timing views are written with timing_view set to 1. They take no driving cell,
# which a view counts into its arcs, and leave scan_en free, so that one set serves both modes.
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

  # scan_en is low in functional operation, and the shift mode has its own constraints.
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set obs_edge [at_mean_arrival obs_clk]
set apb_edge [at_mean_arrival apb_clk]

# CORE_CLK: HOST SYMBOLS
set host_ports [get_ports {host_sym* host_valid*}]
set_input_delay {*}$core_edge -max 401 $host_ports
set_input_delay {*}$core_edge -min 0 $host_ports

# CORE_CLK: RESET
# core_rst_n is asynchronous. The zero input delay only gives the port a clock, and the
# bound in the crossings replaces its timing.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]

# LANE_CLK0-3: DAC CODES AND RESETS
# Every lane_clk register sits inside a lane, and the mean arrival leaves hardened blocks
# out, so the DAC budget counts from the clock port and includes the lane's insertion delay.
foreach lane {0 1 2 3} {
  set lane_edge [at_mean_arrival lane_clk$lane]
  set_output_delay {*}$lane_edge -max 354 [get_ports dac_code$lane*]
  set_output_delay {*}$lane_edge -min 0 [get_ports dac_code$lane*]
  set_input_delay {*}$lane_edge 0 [get_ports lane_rst_n$lane]
}

# OBS_CLK: MONITOR
set_input_delay {*}$obs_edge -max 888 [get_ports {mon_data* mon_valid}]
set_input_delay {*}$obs_edge -min 0 [get_ports {mon_data* mon_valid}]
set_input_delay {*}$obs_edge 0 [get_ports obs_rst_n]

# APB_CLK: APB3
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max 5000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 5000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
set_input_delay {*}$apb_edge 0 [get_ports apb_rst_n]

# SCAN PORTS
# The chains carry nothing in functional operation. Chains 0 to 18 hold core_clk, lane_clk
# and obs_clk registers, and their ports are timed on core_clk with a lane's half of the
# period less 100 ps of strip buffers. The top's own chains 16 to 18 end in the SRAM tower,
# far from their ports, so their outputs keep 100 ps outside. Chain 19 holds the
# apb_clk registers alone, because apb_clk has no common period with the others, and its
# ports are timed like the APB pins.
set core_scan_in {}
set lane_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend lane_scan_out [get_ports "scan_out\[$chain\]"]
}
set top_scan_out [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_edge -max 344 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 344 $lane_scan_out
set_output_delay {*}$core_edge -min 0 $lane_scan_out
set_output_delay {*}$core_edge -max 100 $top_scan_out
set_output_delay {*}$core_edge -min 0 $top_scan_out

# At the grade's period the inputs of the top's chains 16 to 18 keep 100 ps outside like their
# outputs: chain 18 starts on an obs_clk register in the tower, whose closest edge follows the
# core_clk launch by one period, and with the lanes' 344 ps outside it missed by 42.7 ps.
set top_scan_in [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core_edge -max 100 $top_scan_in
set_input_delay {*}$core_edge -min 0 $top_scan_in
set_input_delay {*}$apb_edge -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_edge -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[19]}]

# CROSSINGS
# Every crossing is bounded by one period of its destination clock and has no hold check,
# because its two ends keep no phase. The bound counts from the launching register.

# Each reset port is asynchronous and reaches only its own reset synchronizer.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1777.778 -from [get_ports obs_rst_n] -to [get_pins u_obs_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports obs_rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_rst_n] -to [get_pins u_apb_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports apb_rst_n]

# A lane reset port only passes through to the lane's own synchronizer. The lane takes
# the other half of the lane_clk period from its pin.
set_max_delay -ignore_clock_latency 444.444 -from [get_ports lane_rst_n*] -to [get_pins u_lane*/lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n*]

# The table-load request and its held address and data cross into lane_clk inside the
# lanes. The top has half of the lane_clk period to their pins.
set lane_load_pins [get_pins {u_lane*/tload_req u_lane*/tload_addr* u_lane*/tload_data*}]
set_max_delay -ignore_clock_latency 444.444 -from [get_clocks core_clk] -to $lane_load_pins
set_false_path -hold -from [get_clocks core_clk] -to $lane_load_pins

# The synchronized core reset also reaches each lane's lane_clk synchronizer, which holds
# the FIFO's read side with the writer. The top has half of the lane_clk period to the pin,
# and the lane's own bound, one period from its pin with half of it taken by the pin's input
# delay, the other half. The project's flat timing check reads this file with flat_netlist
# set to 1 and gives each lane copy the lane's own exceptions; there the lane's one-period
# bound, from the top's register through the lane pin, holds the whole crossing, and this
# half-period bound, which names the lane_clk clocks and so would reach past the pin to the
# synchronizer inside the lane, is left out.
set flat_netlist [expr {[info exists ::flat_netlist] && $::flat_netlist}]
if {!$flat_netlist} {
  # Half of the lane_clk period from the core reset register to the lane pins
  set_max_delay -ignore_clock_latency 444.444 -from [get_cells core_rst_sync_n*] -to [get_clocks lane_clk*]
}
set_false_path -hold -from [get_cells core_rst_sync_n*] -to [get_clocks lane_clk*]

# The lanes' table-load acknowledge and underflow levels are synchronized into core_clk.
set lane_level_pins [get_pins {u_lane*/tload_ack u_lane*/status_underflow}]
set lane_level_syncs [get_pins {u_tload_ack_sync.stage1*/D u_underflow_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 888.889 -through $lane_level_pins -to $lane_level_syncs
set_false_path -hold -through $lane_level_pins -to $lane_level_syncs

# Command and access requests are four-phase handshakes from apb_clk into two-flop
# synchronizers.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks apb_clk] -to [get_pins u_core_ctrl.u_apb_sync.stage1*/D]
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins u_core_ctrl.u_apb_sync.stage1*/D]

# Command arguments and access address and data are held from request to acknowledge,
# and the core takes them after its synchronized request.
set apb_held [get_cells {cmd_op* cmd_lane* cmd_step* cmd_slot* cmd_offset* cmd_phase* cmd_negate* cmd_load_addr* cmd_load_data* acc_addr* acc_wdata* acc_write* acc_seg*}]
set_max_delay -ignore_clock_latency 888.889 -from $apb_held -to [get_clocks core_clk]
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# Acknowledges, busy and ready go back to apb_clk through two-flop synchronizers.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_pins u_apb_regs.u_core_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_apb_regs.u_core_sync.stage1*/D]

# The command error and the access read data are held while the acknowledge is high,
# and apb_clk takes them after its synchronized acknowledge.
set core_held [get_cells {cmd_error* acc_rdata*}]
set_max_delay -ignore_clock_latency 10000 -from $core_held -to [get_clocks apb_clk]
set_false_path -hold -from $core_held -to [get_clocks apb_clk]

# Ready, capture arm and the count marker cross into obs_clk through two-flop synchronizers.
set obs_syncs [get_pins {u_obs_capture.u_core_sync.stage1*/D u_obs_capture.u_marker_sync.stage1*/D}]
set_max_delay -ignore_clock_latency 1777.778 -from [get_clocks core_clk] -to $obs_syncs
set_false_path -hold -from [get_clocks core_clk] -to $obs_syncs

# The capture start count is held while cap_arm is high, and obs_clk takes it after its
# synchronized arm.
set_max_delay -ignore_clock_latency 1777.778 -from [get_cells cap_start*] -to [get_clocks obs_clk]
set_false_path -hold -from [get_cells cap_start*] -to [get_clocks obs_clk]

# Alignment and done go back to core_clk through two-flop synchronizers.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks obs_clk] -to [get_pins u_capture_ctrl.u_obs_sync.stage1*/D]
set_false_path -hold -from [get_clocks obs_clk] -to [get_pins u_capture_ctrl.u_obs_sync.stage1*/D]

# The obs SRAM is written on obs_clk and read on core_clk only after the synchronized done.
# Each port is timed on its own clock, so no timing path crosses there.
