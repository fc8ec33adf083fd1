# SYNTHESIS
dpd_lane_CLOCK_PERIOD_PS  := 889
kauai_dpd_CLOCK_PERIOD_PS := 889

# CLOCK TREE
# The top drives each lane's core_clk pin from a clock buffer at the pin, so that the lane sees
# a sharp edge inside its slew window (constraints/clock_pin_slew_1125.tcl).
kauai_dpd_CTS_HOOKS       := flow/top_cts_hooks.tcl flow/lane_clock_buffers.tcl
kauai_dpd_CTS_LANE_BUFFER := BUFx12_ASAP7_75t_L
kauai_dpd_CTS_LANE_PINS   := core_clk

# OUTLINE
# The grade keeps release 1.0's outline, pins and SRAM tower, so its outline is the released one
# (G1125_OUTLINE, from the released build beside it) and not solved again from its own synthesis.
G1125_OUTLINE :=
$(BUILD)/kauai_dpd/outline.json: $(G1125_OUTLINE)
	cp $(G1125_OUTLINE) $@
