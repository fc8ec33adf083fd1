# KIT FILES FOR LAYOUT
CELL_GDS        := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES       := $(PLATFORM_DIR)/rcx_patterns.rules
SRAM_CLOCK_PINS := clk rclk wclk

# CLOCK TREE, ROUTING AND HAND-OFF OF THE LANE
dpd_lane_CTS_ROOT_BUFFER        := BUFx12_ASAP7_75t_L
dpd_lane_CTS_BUFFERS            := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# In ps, on top of the SDC's 10 ps of hold uncertainty
dpd_lane_CTS_HOLD_MARGIN        := 5
dpd_lane_CTS_HOOKS              :=
dpd_lane_CTS_ARGS               := -sink_clustering_enable
dpd_lane_ROUTE_SIGNAL_LAYERS    := M2-M6
dpd_lane_ROUTE_CLOCK_LAYERS     := M4-M6
dpd_lane_ROUTE_ADJUSTMENT       := 0.25
dpd_lane_ROUTE_HOLD_MARGIN      := $(dpd_lane_CTS_HOLD_MARGIN)
dpd_lane_ROUTE_REPAIR_DESIGN    := 0
dpd_lane_ECO_HOLD_MARGIN        := $(dpd_lane_CTS_HOLD_MARGIN)
dpd_lane_ECO_REPAIR_DESIGN      := 1
dpd_lane_FILL_CELLS             := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
dpd_lane_GDS_FILES              := $(CELL_GDS)

# CLOCK TREE, ROUTING AND HAND-OFF OF THE TOP
# The lanes obstruct M1 to M6, so signals that cross them take M7 between the grid's straps.
kauai_dpd_CTS_ROOT_BUFFER       := BUFx12_ASAP7_75t_L
kauai_dpd_CTS_BUFFERS           := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold is left to the routing stages. Repaired on the tree's estimates as well, it stacked
# buffers on paths that global routing then made setup-critical (-1.28 ns at SS).
kauai_dpd_CTS_HOLD_MARGIN       :=
kauai_dpd_CTS_HOOKS             := flow/top_cts_hooks.tcl
kauai_dpd_CTS_GATE_CELL         := ICGx4_ASAP7_75t_L
# Sink clustering gave the top's register tree 40 ps more spread, since its registers lie far
# apart in the tower and the strips.
kauai_dpd_CTS_ARGS              :=
kauai_dpd_ROUTE_SIGNAL_LAYERS   := M2-M7
kauai_dpd_ROUTE_CLOCK_LAYERS    := M4-M7
kauai_dpd_ROUTE_ADJUSTMENT      := 0.25
kauai_dpd_ROUTE_HOLD_MARGIN     := 5
kauai_dpd_ECO_HOLD_MARGIN       := 5
# Nets that run around the lanes are longer than placement estimated, so slew and capacitance
# are repaired again on global and on extracted routes.
kauai_dpd_ROUTE_REPAIR_DESIGN   := 1
kauai_dpd_ECO_REPAIR_DESIGN     := 1
kauai_dpd_FILL_CELLS            := $(dpd_lane_FILL_CELLS)
kauai_dpd_GDS_LEF               := $(kauai_dpd_BLOCK_LEF)
kauai_dpd_GDS_FILES             := $(CELL_GDS) $(BUILD)/dpd_lane/6_final.gds

cts_settings   := CTS_% SETUP_MARGIN CELL_PAD DPL_%
route_settings := ROUTE_% SETUP_MARGIN CELL_PAD DPL_%
eco_settings   := ECO_% SETUP_MARGIN CELL_PAD DPL_%

# CLOCK TREE
$(BUILD)/%/stamps/cts: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/load_corners.tcl flow/cts.tcl $($*_CTS_HOOKS),$(cts_settings))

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

# EXTRACTION AND TIMING ECO
# Hold and setup are repaired once more on extracted wires, in three rounds (shift, func and
# shift again; see flow/eco.tcl), and only the nets of new, moved or resized cells are routed
# again. The routed result is then timed one corner a session, as sign-off times it.
# $(1) level, $(2) mode, $(3) corner
define eco_report
	$(call run,$(1),5_10_report_$(2)_$(3),env ECO_MODE=$(2) CORNER=$(3) SDC_FILE=constraints/$(1)_$(2).sdc \
	  $(OPENROAD) flow/eco_report.tcl)

endef

$(BUILD)/%/stamps/eco: $(BUILD)/%/5_route.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) constraints/$*_shift.sdc flow/load_corners.tcl flow/extract.tcl flow/eco.tcl flow/eco_report.tcl,$(eco_settings))

$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/stamps/eco
	$(call run,$*,5_3_extract,env INPUT=5_route.odb SPEF=5_route.spef RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/extract.tcl)
	$(call run,$*,5_4_eco_shift,env ECO_MODE=shift ECO_INPUT=5_route ECO_OUTPUT=5_3_eco_shift \
	  SDC_FILE=constraints/$*_shift.sdc $(OPENROAD) flow/eco.tcl)
	$(call run,$*,5_5_extract,env INPUT=5_3_eco_shift.odb SPEF=5_3_eco_shift.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl)
	$(call run,$*,5_6_eco,env ECO_MODE=func ECO_INPUT=5_3_eco_shift ECO_OUTPUT=5_3_eco_func $(OPENROAD) flow/eco.tcl)
	$(call run,$*,5_7_extract,env INPUT=5_3_eco_func.odb SPEF=5_3_eco_func.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl)
	$(call run,$*,5_8_eco_shift_again,env ECO_MODE=shift ECO_INPUT=5_3_eco_func ECO_OUTPUT=5_3_eco \
	  SDC_FILE=constraints/$*_shift.sdc $(OPENROAD) flow/eco.tcl)
	$(call run,$*,5_9_extract,env INPUT=5_3_eco.odb SPEF=5_3_eco.spef RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/extract.tcl)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call eco_report,$*,$(mode),$(corner))))

# FILL, NETLIST AND PARASITICS
$(BUILD)/%/stamps/final: $(BUILD)/%/5_3_eco.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/final.tcl flow/extract.tcl flow/load_corners.tcl flow/report.tcl,FILL_CELLS)

$(BUILD)/%/6_final.odb: $(BUILD)/%/stamps/final
	$(call run,$*,6_1_fill,$(OPENROAD) flow/final.tcl)
	$(call run,$*,6_2_extract,env INPUT=6_final.odb SPEF=6_final.spef RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/extract.tcl)
	$(foreach corner,SS TT FF,ln -sfn 6_final.spef $(BUILD)/$*/6_final_$(corner).spef;)
	$(call run,$*,6_3_report,$(OPENROAD) flow/report.tcl)

$(BUILD)/%/6_final.spef $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v \
  $(BUILD)/%/6_final_SS.spef $(BUILD)/%/6_final_TT.spef $(BUILD)/%/6_final_FF.spef: $(BUILD)/%/6_final.odb ;

# GDS
# The kit's SRAMs have no layout, so their cells stay empty.
$(BUILD)/%/stamps/gds: $(BUILD)/%/6_final.odb FORCE
	$(call stamp,$*,$^ $($*_GDS_FILES) flow/gds.py,GDS_%)

$(BUILD)/kauai_dpd/stamps/gds: $(BUILD)/dpd_lane/6_final.gds

$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/gds
	$(call run,$*,6_4_gds,$(PYTHON) flow/gds.py $($*_TOP) $(BUILD)/$*/6_final.def $@ --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $($*_GDS_LEF) --gds $($*_GDS_FILES) --allow-empty 'fake.*')

# LAYOUT PICTURE OF THE ROUTED LEVEL
# Fill cells are left out, so that the units show.
$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.odb flow/layout_png.py
	$(call run,$*,6_5_picture,$(OPENROAD_PY) flow/layout_png.py dump $< $(BUILD)/$*/6_final.boxes)
	$(call run,$*,6_6_picture,$(PYTHON) flow/layout_png.py draw $(BUILD)/$*/6_final.boxes $@ $($*_PICTURE_SIZE))

stage_files += cts:4_cts.odb grt:5_1_grt.odb route:5_route.odb eco:5_3_eco.odb final:6_final.odb gds:6_final.gds
