# SYNTHESIS
dpd_lane_CLOCK_PERIOD_PS  := 889
kauai_dpd_CLOCK_PERIOD_PS := 889

# CLOCK TREE
# The top drives each lane's core_clk pin from a clock buffer at the pin, so that the lane sees
# a sharp edge inside its slew window (constraints/clock_pin_slew_1125.tcl).
kauai_dpd_CTS_HOOKS       := flow/top_cts_hooks.tcl flow/lane_clock_buffers.tcl
kauai_dpd_CTS_LANE_BUFFER := BUFx12_ASAP7_75t_L
kauai_dpd_CTS_LANE_PINS   := core_clk


# VIEWS
# The lane's views take the clock pin slew window, which its SDC reads from a file of its own.
$(BUILD)/dpd_lane/stamps/abstract: constraints/clock_pin_slew_1125.tcl

# CHECKS
# The grade keeps release 1.0's outline, and its synthesis holds release 1.1's polarity logic
# (5,329 cells against 1.0.1's 5,278), so the top's logic band starts at 54.2% where release 1.0
# was sized for 52%.
kauai_dpd_CHECK_UTILIZATION := 0.54

# PICTURE
kauai_dpd_PICTURE_MARK := lane_clkbuf_*=lane_clock_buffer
