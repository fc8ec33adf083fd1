SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

THREADS := 8
BUILD   := build
LEVELS  := dpd_lane kauai_dpd
PYTHON  := $(PYTHON_EXE)

include flow/asap7.mk
include $(foreach level,$(LEVELS),flow/$(level).mk)

# TOOL ENVIRONMENT
export THREADS PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEF MACRO_LIB MACRO_NAMES SRAM_CLOCK_PINS DONT_USE \
       TIE_HI TIE_LO TAP_CELL SITE LOCKUP_CELL SET_RC TRACKS FLOP_LIB LIBS_SS LIBS_TT LIBS_FF

# A level's settings reach its scripts without their prefix (dpd_lane_UTILIZATION as UTILIZATION).
level_env = $(foreach var,$(sort $(filter $(1)_%,$(.VARIABLES))),$(patsubst $(1)_%,%,$(var))='$(strip $($(var)))')


OPENROAD    := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY := openroad -python -no_splash -threads $(THREADS)

# Runs a tool for a level, with its log and wall time under build/LEVEL/logs.
# $(1) level, $(2) step, $(3) command
define run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	  env $(call level_env,$(1)) LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) SDC_FILE=$($(1)_SDC) $(3) \
	    > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/logs/wall_times.txt
endef

# A stage reruns when the hash of its input files and settings changes, never on dates alone.
# The stamp file is rewritten only then. $(1) level, $(2) input files, $(3) names of the stage's settings
define stamp
	@mkdir -p $(@D)
	@hash=$$( { sha256sum $(filter-out FORCE,$(2)) flow/asap7.mk | cut -c1-64; \
	  echo "$(foreach var,$(sort $(filter $(addprefix $(1)_,$(3)),$(.VARIABLES))),$(var)='$($(var))')"; } | sha256sum | cut -c1-64 ); \
	  if [ "$$hash" != "$$(cat $@ 2>/dev/null)" ]; then echo "$$hash" > $@; fi
endef

synth_settings     := TOP RTL_FILES BLACKBOXES CLOCK_PERIOD_PS
floorplan_settings := UTILIZATION LANE_UTILIZATION LANE_MARGIN_X LANE_MARGIN_Y TOP_MARGIN_% CHANNEL NORTH_STRIP SOUTH_STRIP \
                      EAST_MARGIN SRAM_HALO SRAM_CHANNEL_MIN PIN_% CONTROL_PIN_SPAN TAP_DISTANCE \
                      LANE_MASTER BLOCK_LEF
pdn_settings       := PDN_%
place_settings     := PLACE_DENSITY CELL_PAD SETUP_MARGIN DPL_% SCAN_% SYNC_FIRST_STAGE

# SYNTHESIS
$(BUILD)/%/stamps/synth: FORCE
	$(call stamp,$*,$($*_RTL_FILES) flow/synth.tcl flow/abc.script flow/cell_report.py,$(synth_settings))

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	$(call run,$*,1_synth,env LIBS='$(LIBS_SS)' ABC_SCRIPT=flow/abc.script yosys -c flow/synth.tcl)
	$(call run,$*,1_cells,$(PYTHON) flow/cell_report.py $@ $(BUILD)/$*/reports/synth_cells.txt)

# OUTLINE
# Both levels are sized together, since the lane's shape follows from the top's 2:1 die.
$(BUILD)/kauai_dpd/stamps/outline: $(BUILD)/dpd_lane/1_synth.v $(BUILD)/kauai_dpd/1_synth.v FORCE
	$(call stamp,kauai_dpd,$^ flow/outline.py flow/cell_report.py,$(floorplan_settings))

$(BUILD)/kauai_dpd/outline.json: $(BUILD)/kauai_dpd/stamps/outline
	$(call run,kauai_dpd,outline,$(PYTHON) flow/outline.py $@ $(BUILD)/dpd_lane/1_synth.v $(BUILD)/kauai_dpd/1_synth.v)

# FLOORPLAN
$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v $(BUILD)/kauai_dpd/outline.json FORCE
	$(call stamp,$*,$^ flow/floorplan.py flow/scan.py flow/tcl_call.py,$(floorplan_settings))

$(BUILD)/kauai_dpd/stamps/floorplan: $(BUILD)/dpd_lane/dpd_lane.lef

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call run,$*,2_1_floorplan,$(OPENROAD_PY) flow/floorplan.py $(BUILD)/kauai_dpd/outline.json $@)

# POWER GRID
$(BUILD)/%/stamps/pdn: $(BUILD)/%/2_1_floorplan.odb FORCE
	$(call stamp,$*,$^ flow/pdn_$*.tcl flow/bumps.py,$(pdn_settings) BUMP_%)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/pdn
	$(call run,$*,2_2_pdn,$(OPENROAD) flow/pdn_$*.tcl)
	$(if $(filter kauai_dpd,$*),$(call run,$*,2_3_bumps,$(OPENROAD_PY) flow/bumps.py $@ $(BUILD)/$*/power_sources.toml))

# GLOBAL PLACEMENT AND SCAN CHAINS
$(BUILD)/%/stamps/gpl: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/load.tcl flow/global_place.tcl flow/scan.py flow/tcl_call.py,$(place_settings))

$(BUILD)/kauai_dpd/stamps/gpl: $(BUILD)/dpd_lane/dpd_lane_SS.lib

$(BUILD)/%/3_2_place_scan.odb: $(BUILD)/%/stamps/gpl
	$(call run,$*,3_1_global_place,$(OPENROAD) flow/global_place.tcl)
	$(call run,$*,3_2_scan_stitch,$(OPENROAD_PY) flow/scan.py stitch $(BUILD)/$*/3_1_place_gp.odb $@ $(BUILD)/$*/reports/scan_chains.txt)

# REPAIR AND DETAILED PLACEMENT
$(BUILD)/%/stamps/place: $(BUILD)/%/3_2_place_scan.odb FORCE
	$(call stamp,$*,$^ $($*_SDC) flow/load.tcl flow/place.tcl,$(place_settings))

$(BUILD)/%/3_place.odb: $(BUILD)/%/stamps/place
	$(call run,$*,3_3_place,$(OPENROAD) flow/place.tcl)

# LAYOUT PICTURE
$(BUILD)/%/stamps/picture: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$*,$^ flow/layout_png.py,PICTURE_%)

$(BUILD)/%/3_place.png: $(BUILD)/%/stamps/picture
	$(call run,$*,3_4_picture,$(OPENROAD_PY) flow/layout_png.py dump $(BUILD)/$*/3_place.odb $(BUILD)/$*/3_place.boxes)
	$(call run,$*,3_5_picture,$(PYTHON) flow/layout_png.py draw $(BUILD)/$*/3_place.boxes $@ $($*_PICTURE_SIZE))

include flow/route.mk

# LANE VIEWS
# From the routed lane. CI, which stops at placement, writes them from the placed lane with
# ABSTRACT_SOURCE = 3_place. One corner a session, or the fast view takes the slow clock-to-output.
ABSTRACT_SOURCE := 6_final
abstract_inputs := $(BUILD)/dpd_lane/$(ABSTRACT_SOURCE).odb $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(BUILD)/dpd_lane/6_final.spef)

$(BUILD)/dpd_lane/stamps/abstract: $(abstract_inputs) FORCE
	$(call stamp,dpd_lane,$^ $(dpd_lane_SDC) flow/load.tcl flow/view_session.tcl flow/abstract.tcl,$(place_settings))

$(BUILD)/dpd_lane/dpd_lane.lef $(foreach corner,SS TT FF,$(BUILD)/dpd_lane/dpd_lane_$(corner).lib) &: $(BUILD)/dpd_lane/stamps/abstract
	$(call run,dpd_lane,7_abstract_SS,env ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run,dpd_lane,7_abstract_TT,env ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run,dpd_lane,7_abstract_FF,env ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) CORNER=FF $(OPENROAD) flow/abstract.tcl)

# TOP VIEWS
# The top's own abstracts for the chip, from its routed database, one corner a session.
$(BUILD)/kauai_dpd/stamps/abstract: $(BUILD)/kauai_dpd/6_final.odb $(BUILD)/kauai_dpd/6_final.spef FORCE
	$(call stamp,kauai_dpd,$^ $(kauai_dpd_SDC) flow/view_session.tcl flow/abstract.tcl,$(place_settings))

$(BUILD)/kauai_dpd/kauai_dpd.lef $(foreach corner,SS TT FF,$(BUILD)/kauai_dpd/kauai_dpd_$(corner).lib) &: $(BUILD)/kauai_dpd/stamps/abstract
	$(call run,kauai_dpd,7_abstract_SS,env ABSTRACT_SOURCE=6_final CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run,kauai_dpd,7_abstract_TT,env ABSTRACT_SOURCE=6_final CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run,kauai_dpd,7_abstract_FF,env ABSTRACT_SOURCE=6_final CORNER=FF $(OPENROAD) flow/abstract.tcl)

# HAND-OFF VIEWS OF BOTH LEVELS
# GDS, LEF, Liberty at three corners, netlist and SPEF; the SDC of both modes is in constraints/.
.PHONY: views
views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds $(BUILD)/$(level)/$(level).lef $(BUILD)/$(level)/6_final.v)

# STAGES BY NAME
stage_files += synth:1_synth.v floorplan:2_1_floorplan.odb pdn:2_floorplan.odb gpl:3_2_place_scan.odb place:3_place.odb
$(foreach level,$(LEVELS),$(foreach stage,$(stage_files),\
  $(eval .PHONY: $(level)-$(word 1,$(subst :, ,$(stage))))\
  $(eval $(level)-$(word 1,$(subst :, ,$(stage))): $(BUILD)/$(level)/$(word 2,$(subst :, ,$(stage))))))

.PHONY: dpd_lane-abstract $(addsuffix -picture,$(LEVELS)) $(LEVELS)
dpd_lane-abstract: $(BUILD)/dpd_lane/dpd_lane.lef
$(addsuffix -picture,$(LEVELS)): %-picture: $(BUILD)/%/3_place.png
dpd_lane: dpd_lane-abstract dpd_lane-picture
kauai_dpd: kauai_dpd-place kauai_dpd-picture

# CHECKS
# Floorplan and scan targets on the placed database, then the sign-off command's early checks.
check_env = env $(call level_env,$(1)) LEVEL=$(1) $(foreach var,MACRO_NAMES LOCKUP_CELL,$(var)='$($(var))')

.PHONY: $(addsuffix -check,$(LEVELS)) ci-flow
$(addsuffix -check,$(LEVELS)): %-check: $(BUILD)/%/3_place.odb
	$(call check_env,$*) $(OPENROAD_PY) flow/check_floorplan.py $* $(BUILD)/$*/2_floorplan.odb $< \
	  $(BUILD)/kauai_dpd/outline.json 2>&1 | tee $(BUILD)/$*/reports/check_floorplan.txt

# CI: the lane through global placement and scan stitching
ci-flow: $(BUILD)/dpd_lane/3_2_place_scan.odb
	$(call check_env,dpd_lane) $(OPENROAD_PY) flow/check_floorplan.py dpd_lane $(BUILD)/dpd_lane/2_floorplan.odb $< \
	  $(BUILD)/kauai_dpd/outline.json 2>&1 | tee $(BUILD)/dpd_lane/reports/ci_check_floorplan.txt
	signoff run signoff/dpd_lane.toml --early $<

# Settings of a level for a script run by hand: eval "$(make -s env-dpd_lane)"
env-%:
	@echo "export $(call level_env,$*) LEVEL=$* OUT_DIR=$(BUILD)/$* SDC_FILE=$($*_SDC) \
	  $(foreach var,THREADS PLATFORM_DIR TECH_LEF CELL_LEF MACRO_LEF MACRO_LIB MACRO_NAMES SRAM_CLOCK_PINS DONT_USE TIE_HI TIE_LO \
	  TAP_CELL SITE LOCKUP_CELL SET_RC TRACKS FLOP_LIB LIBS_SS LIBS_TT LIBS_FF,$(var)='$($(var))')"

include flow/checks.mk
include flow/gatesim.mk
include flow/signoff.mk
include flow/ci.mk
include flow/handoff.mk
include flow/negate.mk
include flow/g1125.mk
include flow/clock_pin_slew.mk
include flow/lane_pin_compare.mk

# A grade's own settings, read last by the copy of the sources that builds it (flow/g1125.mk)
GRADE :=
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
