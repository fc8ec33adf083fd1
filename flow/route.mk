# CLOCK TREE AND ROUTING OF THE LANE
dpd_lane_CTS_ROOT_BUFFER        := BUFx12_ASAP7_75t_L
dpd_lane_CTS_BUFFERS            := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# In ps, on top of the SDC's 10 ps of hold uncertainty
dpd_lane_CTS_HOLD_MARGIN        := 5
dpd_lane_ROUTE_SIGNAL_LAYERS    := M2-M6
dpd_lane_ROUTE_CLOCK_LAYERS     := M4-M6
dpd_lane_ROUTE_ADJUSTMENT       := 0.25
dpd_lane_ROUTE_HOLD_MARGIN      := $(dpd_lane_CTS_HOLD_MARGIN)

cts_settings   := CTS_% SETUP_MARGIN CELL_PAD DPL_%
route_settings := ROUTE_% SETUP_MARGIN CELL_PAD DPL_%

# CLOCK TREE
$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/load_corners.tcl flow/cts.tcl,$(cts_settings))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/stamps/cts
	$(call run,$*,4_1_cts,$(OPENROAD) flow/cts.tcl)

# GLOBAL ROUTE
$(BUILD)/%/stamps/grt: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/load_corners.tcl flow/route.tcl,$(route_settings))

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/stamps/grt
	$(call run,$*,5_1_global_route,env ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

# DETAILED ROUTE
# The script stops before routing when global routing left overflow.
$(BUILD)/%/stamps/route: $(BUILD)/%/5_1_grt.odb FORCE
	$(call stamp,$*,$^ $(BUILD)/$*/5_1_grt.guide $($*_SDC) flow/load_corners.tcl flow/route.tcl,$(route_settings))

$(BUILD)/%/5_route.odb: $(BUILD)/%/stamps/route
	$(call run,$*,5_2_detailed_route,env ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

.PHONY: dpd_lane-cts dpd_lane-grt dpd_lane-route
dpd_lane-cts: $(BUILD)/dpd_lane/4_cts.odb
dpd_lane-grt: $(BUILD)/dpd_lane/5_1_grt.odb
dpd_lane-route: $(BUILD)/dpd_lane/5_route.odb
