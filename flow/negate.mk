# RELEASE 1.1: MONITOR POLARITY ECO
# The ECO's RTL, model, bench and constraint changes are eco/negate.patch, applied to a copy of
# the sources in build/eco/src, so that the 1.0.1 sources still build the 1.0.1 databases. The
# ECO's top is build/kauai_dpd_eco, built by script on the 1.0.1 top's routed database before
# fill.
ECO_SRC   := $(BUILD)/eco/src
ECO_TOP   := $(BUILD)/kauai_dpd_eco
eco_paths := Makefile design.json constraints designs eco flow model rtl signoff tb tests
eco_files := $(or $(shell git ls-files $(eco_paths) 2>/dev/null),$(shell find $(eco_paths) -type f))

# SETTINGS
# The ECO's top is the 1.0.1 top with the patched sources and constraints.
$(foreach var,$(filter kauai_dpd_%,$(.VARIABLES)),\
  $(eval kauai_dpd_eco_$(patsubst kauai_dpd_%,%,$(var)) = $$(kauai_dpd_$(patsubst kauai_dpd_%,%,$(var)))))
kauai_dpd_eco_RTL_FILES   := $(addprefix $(ECO_SRC)/,$(kauai_dpd_RTL_FILES))
kauai_dpd_eco_SDC         := $(ECO_SRC)/constraints/kauai_dpd_func.sdc
kauai_dpd_eco_SHIFT_SDC   := $(ECO_SRC)/constraints/kauai_dpd_shift.sdc
# The ECO's new cells are drawn in red.
kauai_dpd_eco_PICTURE_MARK  := eco_negate* *negate*

# ECO STAGE
# The new logic is sized on placement estimates before the timing rounds, with 250 ps of setup
# margin, since the extracted route of the tie path read 237 ps worse than those estimates in
# the first trial. Each new cell keeps 4 free sites on its right to grow into.
kauai_dpd_eco_NEGATE_SETUP_MARGIN := 250
kauai_dpd_eco_NEGATE_GROWTH_SITES := 4

# TIMING ROUNDS
# The functional round repairs to 30 ps of setup margin, because its own route of the resized
# cells took 25.7 ps from the tie path in the first trial, where the round had met setup.
kauai_dpd_eco_SETUP_MARGIN := 30

# PATCHED SOURCES
$(BUILD)/eco/stamps/src: FORCE
	$(call stamp,kauai_dpd_eco,$(eco_files) eco/negate.patch,)

$(ECO_SRC)/design.json: $(BUILD)/eco/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	@echo "copy of $(eco_paths) into $(ECO_SRC)"
	@tar -c $(eco_files) | tar -x -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) < eco/negate.patch
	touch $@

# The design description of the patched copy, with its paths from the project root, and the
# bench reading its vectors from the copy.
$(BUILD)/eco/design.json: $(ECO_SRC)/design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py $< $@ --bench-define 'CASES_DIR="$(ECO_SRC)/tests/cases/"'

.PHONY: eco-src
eco-src: $(BUILD)/eco/design.json

# SYNTHESIS OF THE PATCHED RTL
# The equivalence reference of the ECO's top, by the 1.0.1 synthesis script.
$(ECO_TOP)/stamps/synth: $(ECO_SRC)/design.json

# ECO NETLIST, PLACEMENT, SCAN AND ROUTING
# The ECO netlist goes into the 1.0.1 top before fill, beside the logic that it joins. No 1.0.1 cell
# moves, the new flops join the nearest chain of their clock, and only changed nets are routed.
$(ECO_TOP)/stamps/negate: $(BUILD)/kauai_dpd/5_3_eco.odb $(BUILD)/kauai_dpd/reports/scan_chains.txt \
    $(ECO_SRC)/design.json FORCE
	$(call stamp,kauai_dpd_eco,$^ $(kauai_dpd_eco_SDC) flow/load_corners.tcl flow/negate_eco.py \
	  flow/negate_eco_netlist.py flow/scan.py,NEGATE_% ROUTE_% CELL_PAD DPL_%)

$(ECO_TOP)/5_route.odb: $(ECO_TOP)/stamps/negate
	$(call run,kauai_dpd_eco,5_2_negate,env ECO_START=../kauai_dpd/5_3_eco.odb \
	  $(OPENROAD_PY) flow/negate_eco.py $(BUILD)/kauai_dpd/reports/scan_chains.txt \
	  $(ECO_TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/negate_eco.txt)
	$(foreach file,2_floorplan.odb outline.json power_sources.toml,ln -sfn ../kauai_dpd/$(file) $(ECO_TOP)/$(file);)

# TIMING ROUNDS
# The 1.0.1 rounds (shift, functional, shift again) on the ECO's route, with the patched
# constraints, then the per-corner reports.
# $(1) mode, $(2) corner
define negate_report
	$(call run,kauai_dpd_eco,5_10_report_$(1)_$(2),env ECO_MODE=$(1) CORNER=$(2) \
	  SDC_FILE=$(if $(filter shift,$(1)),$(kauai_dpd_eco_SHIFT_SDC),$(kauai_dpd_eco_SDC)) $(OPENROAD) flow/eco_report.tcl)

endef

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/5_route.odb FORCE
	$(call stamp,kauai_dpd_eco,$^ $(kauai_dpd_eco_SDC) $(kauai_dpd_eco_SHIFT_SDC) flow/load_corners.tcl \
	  flow/extract.tcl flow/eco.tcl flow/eco_report.tcl,$(eco_settings))

$(ECO_TOP)/5_3_eco.odb: $(ECO_TOP)/stamps/eco
	$(call run,kauai_dpd_eco,5_3_extract,env INPUT=5_route.odb SPEF=5_route.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl)
	$(call run,kauai_dpd_eco,5_4_eco_shift,env ECO_MODE=shift ECO_INPUT=5_route ECO_OUTPUT=5_3_eco_shift \
	  SDC_FILE=$(kauai_dpd_eco_SHIFT_SDC) $(OPENROAD) flow/eco.tcl)
	$(call run,kauai_dpd_eco,5_5_extract,env INPUT=5_3_eco_shift.odb SPEF=5_3_eco_shift.spef \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/extract.tcl)
	$(call run,kauai_dpd_eco,5_6_eco,env ECO_MODE=func ECO_INPUT=5_3_eco_shift ECO_OUTPUT=5_3_eco_func \
	  $(OPENROAD) flow/eco.tcl)
	$(call run,kauai_dpd_eco,5_7_extract,env INPUT=5_3_eco_func.odb SPEF=5_3_eco_func.spef \
	  RCX_RULES=$(RCX_RULES) $(OPENROAD) flow/extract.tcl)
	$(call run,kauai_dpd_eco,5_8_eco_shift_again,env ECO_MODE=shift ECO_INPUT=5_3_eco_func ECO_OUTPUT=5_3_eco \
	  SDC_FILE=$(kauai_dpd_eco_SHIFT_SDC) $(OPENROAD) flow/eco.tcl)
	$(call run,kauai_dpd_eco,5_9_extract,env INPUT=5_3_eco.odb SPEF=5_3_eco.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl)
	$(foreach mode,func shift,$(foreach corner,SS TT FF,$(call negate_report,$(mode),$(corner))))

# Fill, extraction, netlist and GDS follow from the 1.0.1 rules of build/LEVEL.
$(ECO_TOP)/stamps/gds: $(BUILD)/dpd_lane/6_final.gds

.PHONY: kauai_dpd_eco-gds
kauai_dpd_eco-gds: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.png

# FUNCTION OF THE PATCHED DESIGN
# The copy's model checks, then the ECO configuration's bench, coverage and mutants.
.PHONY: ci-eco-function
ci-eco-function: $(BUILD)/eco/design.json
	cd $(ECO_SRC) && python3 model/test_model.py && python3 model/gen_vectors.py --check
	signoff run signoff/kauai_dpd_eco.toml --only lock,design,bench,coverage,mutants --out $(CI)/kauai_dpd_eco_function

# SIGN-OFF OF THE ECO'S TOP
# The lane keeps its 1.0.1 sign-off, which the ECO's configuration reads as the 1.0.1 top's does.
.PHONY: signoff-kauai_dpd_eco eco-checks
signoff-kauai_dpd_eco: $(ECO_TOP)/6_final.gds $(ECO_TOP)/1_synth.v $(BUILD)/eco/design.json views power-sources
	signoff run signoff/kauai_dpd_eco.toml $(SIGNOFF_FLAGS)

# The own checks run from the patched copy, on a build folder in which the ECO's top stands in
# the place of the 1.0.1 top and its sign-off run in the place of the 1.0.1 top's.
ECO_CHECKS := $(BUILD)/eco/checks

$(ECO_CHECKS)/ready: $(ECO_SRC)/design.json
	mkdir -p $(ECO_CHECKS)/signoff
	ln -sfn $(abspath $(ECO_TOP)) $(ECO_CHECKS)/kauai_dpd
	ln -sfn $(abspath $(BUILD)/dpd_lane) $(ECO_CHECKS)/dpd_lane
	ln -sfn $(abspath $(BUILD)/signoff/kauai_dpd_eco) $(ECO_CHECKS)/signoff/kauai_dpd
	ln -sfn $(abspath $(BUILD)/signoff/dpd_lane) $(ECO_CHECKS)/signoff/dpd_lane
	touch $@

eco-checks: $(ECO_CHECKS)/ready
	$(MAKE) -C $(ECO_SRC) -k BUILD=$(abspath $(ECO_CHECKS)) THREADS=$(THREADS) $(OWN_CHECKS)

ECO_SIGNOFF := signoff-kauai_dpd_eco eco-checks
