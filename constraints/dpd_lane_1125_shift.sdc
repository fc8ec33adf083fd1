# CLOCKS
# The tester drives every clock pin with its own shift clock.
create_clock -name scan_clk -period 10000 [get_ports {core_clk lane_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The clock ports take the slew window of the functional constraints (doc/plan.rst, 1125 MHz
# grade), since the top delivers the tester's clock through the same buffers.
source [file join [file dirname [info script]] clock_pin_slew_1125.tcl]
clock_pin_slew_window {core_clk core_clk lane_clk lane_clk}

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# SCAN_CLK: DATA PORTS
# Half of the shift cycle is left outside the lane. That covers the tester's 4 ns at the
# top's pins with the top's port buffers, or the top's own half where a port meets top logic.
# lane_rst_n is held still during a shift, so it is timed like the other pins.
set data_inputs [get_ports {scan_in* sym_in* sym_valid cap_slot* core_rst_n lane_rst_n tload_req tload_addr* tload_data*}]
set data_outputs [get_ports {scan_out* cap_window* cap_valid tload_ack status_*}]
set_input_delay {*}$scan_edge -max 5000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 5000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# At the top the DAC pins are timed against the top's own registers, which the shift clock
# reaches later than the lanes' lane_clk registers, and the codes missed hold there by 8 ps
# at FF, where the lane alone had 48 ps to spare. The lane holds them 60 ps longer, so that
# their hold buffers stay in the lane.
set_output_delay {*}$scan_edge -max 5000 [get_ports dac_code*]
set_output_delay {*}$scan_edge -min -60 [get_ports dac_code*]

# SCAN_CLK: SCAN ENABLE
# scan_en is high for the whole of a shift, but it is timed as a tester pin and not held
# by case analysis. With SE at a constant 1 the kit's ICG model keeps only its falling arc
# to GCLK, which would leave the correction tables and the level map untimed. The scan
# flops' checks on D and SI do not depend on SE in the kit's models.
set_input_delay {*}$scan_edge -max 5000 [get_ports scan_en]
set_input_delay {*}$scan_edge -min 0 [get_ports scan_en]

# CROSSINGS
# While scan_en is high every scan flop loads its SI pin, so the D pin of a crossing's first
# register carries nothing during a shift. Its hold check is left out there, as in
# functional operation, and its setup stays. The scan flush holds every D pin unknown and
# shows that no chain depends on one (tb/gate/scan_flush_tb.sv). Crossings from ports keep
# both checks, since the port budgets bind them.
set_false_path -hold -to [get_pins {u_fifo.u_write_gray_sync.stage1*/D u_fifo.u_read_gray_sync.stage1*/D u_fifo.u_lane_rst_sync.stage1*/D}]

# FIFO words into the read side
set_false_path -hold -from [get_cells u_fifo.memory*] -to [get_pins */D]
