# CLOCKS
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name lane_clk -period 888.889 [get_ports lane_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVERS AND LOADS
set_load 5 [all_outputs]

# The lane's timing views for the top are written with timing_view set to 1. They take no
# driving cell, which a view counts into its arcs (about 25 ps on a clock port), and leave
# scan_en free, since one set of views serves both modes of the top.
set timing_view [expr {[info exists ::timing_view] && $::timing_view}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# CLOCK PIN SLEW WINDOW
# The top drives each lane's core_clk pin from a clock buffer at the pin, and each lane_clk
# pin from its port a few um away, which the chip drives like any input. The lane's views take
# the slew that the top may deliver at each clock pin as a window for each corner (doc/plan.rst,
# 1125 MHz grade): late clock paths the largest slew and early ones the smallest, so that each
# check of the top sees the end of the window that is pessimistic for it. The top's clock pin
# slew check fails where a lane clock pin leaves its window. The lane's own runs keep the
# driving cell, which sign-off requires on every input, and whose slew lies inside the window.
if {$timing_view} {
  source [file join [file dirname [info script]] clock_pin_slew_1125.tcl]
  clock_pin_slew_window {core_clk core_clk lane_clk lane_clk}
}

# SCAN ENABLE
if {!$timing_view} {
  # scan_en is low in functional operation, and the shift mode has its own constraints.
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set lane_edge [at_mean_arrival lane_clk]

# CORE_CLK: HOST SYMBOLS
# The grade's host budget is 401 ps at the top's pins. Its north strip adds a port buffer
# (about 60 ps at SS into 15 fF) and up to 30 um of wire, so the lane takes 100 ps more.
set_input_delay {*}$core_edge -max 501 [get_ports {sym_in* sym_valid}]

# In the top the FIFO registers clock up to 33 ps after the top's mean core_clk arrival, from
# which the host's hold budget counts, and the strip's port buffer and wire delay a symbol by
# about 10 ps at FF. Hold is met here, beside the FIFO registers, for symbols that arrive 30 ps
# before the lane's mean arrival, so that the top needs no hold buffers on host paths.
set_input_delay {*}$core_edge -min -30 [get_ports {sym_in* sym_valid}]

# CORE_CLK: TOP LOGIC
# These ports meet core_clk registers of the top next to the lane, so each side gets
# half of the period. core_rst_n comes from the top's reset synchronizer, whose path to the
# lane pin used 401.7 ps of the period at SS in run 16, while the lane's own path from its pin
# into the FIFO memory needs about 452 ps (18.5 ps to spare at 941.176 with half the period
# outside). At 888.889 ps half each would leave the lane 7.6 ps short, so the partition
# budget gives the top 420 ps and the lane the rest (doc/plan.rst, 1125 MHz grade).
set_input_delay {*}$core_edge -max 444.444 [get_ports cap_slot*]
set_input_delay {*}$core_edge -min 0 [get_ports cap_slot*]
set_input_delay {*}$core_edge -max 420 [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_output_delay {*}$core_edge -max 444.444 [get_ports {cap_window* cap_valid status_overflow}]
set_output_delay {*}$core_edge -min 0 [get_ports {cap_window* cap_valid status_overflow}]

# CORE_CLK: TABLE LOAD
# The request and its held address and data leave core_clk registers of the top and
# cross into lane_clk here. The top keeps half of the period as their input delay, and
# the crossings below bound the rest.
set_input_delay {*}$core_edge -max 444.444 [get_ports {tload_req tload_addr* tload_data*}]
set_input_delay {*}$core_edge -min 0 [get_ports {tload_req tload_addr* tload_data*}]

# LANE_CLK: DAC CODES
# The grade's DAC budget is 354 ps at the top's pins. Its south strip adds an output buffer
# into the 5 fF pin load (about 60 ps at SS) and a few um of wire, so 100 ps more.
set_output_delay {*}$lane_edge -max 454 [get_ports dac_code*]
set_output_delay {*}$lane_edge -min 0 [get_ports dac_code*]

# LANE_CLK: TABLE-LOAD ACK AND UNDERFLOW
# Both are lane_clk levels that the top synchronizes into core_clk. The lane keeps half
# of the period, and the top bounds the rest of the crossing at its synchronizers.
set_output_delay {*}$lane_edge -max 444.444 [get_ports {tload_ack status_underflow}]
set_output_delay {*}$lane_edge -min 0 [get_ports {tload_ack status_underflow}]

# LANE_CLK: RESET
# lane_rst_n is asynchronous. Its input delay is the top's half of the bound in the
# crossings, where it meets the lane's reset synchronizer.
set_input_delay {*}$lane_edge 444.444 [get_ports lane_rst_n]

# SCAN PORTS
# The chains carry nothing in functional operation. Their ports are timed on core_clk
# like the other north-edge ports, so every chain must start and end on a core_clk
# register, or its ports would become crossings. Hops between core_clk and lane_clk
# inside a chain need no exception because both clocks have the same period.
set_input_delay {*}$core_edge -max 444.444 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 444.444 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# CROSSINGS
# Every crossing is bounded by one period of its destination clock and has no hold check,
# because its two ends keep no phase. The bound counts from the launching register, or at
# a port from the top's half of the period, given as the input delay.

# The FIFO write pointer crosses in Gray code, so a synchronizer sees one bit change a word.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks core_clk] -to [get_pins u_fifo.u_write_gray_sync.stage1*/D]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins u_fifo.u_write_gray_sync.stage1*/D]

# The FIFO read pointer crosses back in Gray code for the same reason.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks lane_clk] -to [get_pins u_fifo.u_read_gray_sync.stage1*/D]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins u_fifo.u_read_gray_sync.stage1*/D]

# A FIFO word is read only after the synchronized write pointer has passed it, and is not
# written again until the synchronized read pointer frees it.
set_max_delay -ignore_clock_latency 888.889 -from [get_cells u_fifo.memory*] -to [get_clocks lane_clk]
set_false_path -hold -from [get_cells u_fifo.memory*] -to [get_clocks lane_clk]

# The core reset is synchronized into lane_clk so that the read side holds with the writer.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports core_rst_n] -to [get_pins u_fifo.u_core_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_fifo.u_core_rst_sync.stage1*/D]

# The synchronized lane reset is passed into core_clk so that the writer holds with the reader.
set_max_delay -ignore_clock_latency 888.889 -from [get_clocks lane_clk] -to [get_pins u_fifo.u_lane_rst_sync.stage1*/D]
set_false_path -hold -from [get_clocks lane_clk] -to [get_pins u_fifo.u_lane_rst_sync.stage1*/D]

# lane_rst_n is asynchronous and reaches only its reset synchronizer.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports lane_rst_n] -to [get_pins u_lane_rst_sync.stage1*/D]
set_false_path -hold -from [get_ports lane_rst_n]

# The four-phase table-load request comes from a core_clk register of the top.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports tload_req] -to [get_pins u_load.u_req_sync.stage1*/D]
set_false_path -hold -from [get_ports tload_req]

# The top holds the table-load address and data from request to acknowledge, and they are
# taken on the rise of the synchronized request.
set_max_delay -ignore_clock_latency 888.889 -from [get_ports {tload_addr* tload_data*}] -to [get_clocks lane_clk]
set_false_path -hold -from [get_ports {tload_addr* tload_data*}]
