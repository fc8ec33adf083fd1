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
# The ECO's new cells are drawn in magenta and the flat hold round's buffers in black.
kauai_dpd_eco_PICTURE_MARK  := eco_negate*=eco *negate*=eco hold_flat_*=flat_hold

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
	  flow/negate_eco_netlist.py flow/scan.py flow/tcl_call.py,NEGATE_% ROUTE_% CELL_PAD DPL_%)

$(ECO_TOP)/5_route.odb: $(ECO_TOP)/stamps/negate
	$(call run,kauai_dpd_eco,5_2_negate,env ECO_START=../kauai_dpd/5_3_eco.odb \
	  $(OPENROAD_PY) flow/negate_eco.py $(BUILD)/kauai_dpd/reports/scan_chains.txt \
	  $(ECO_TOP)/reports/scan_chains.txt $(ECO_TOP)/reports/negate_eco.txt)
	$(foreach file,2_floorplan.odb outline.json power_sources.toml,ln -sfn ../kauai_dpd/$(file) $(ECO_TOP)/$(file);)

# TIMING ROUNDS
# The 1.0.1 rounds (shift, functional, shift again) on the ECO's route, with the patched
# constraints, then the flat hold round, then the per-corner reports.

# FLAT HOLD ROUND
# The rounds read the lanes through their views, whose scalar hold times on sym_in hid a shift-mode
# hold miss of the 1.0.1 top at FF that only flat timing shows (signoff/pending). After the rounds,
# the ECO's top is timed with the lanes flat, one sta session a mode and corner, and each lane input
# pin with less than 5 ps of flat hold slack (the top rounds' own hold margin) gets a hold buffer
# on the top's side for each 8 ps short, since a BUFx2 there adds 10 to 12 ps at FF. The sym_in
# pins keep over 270 ps of setup at SS, and a pin with less than 100 ps is left and reported.
kauai_dpd_eco_FLAT_HOLD_MARGIN      := 5
kauai_dpd_eco_FLAT_HOLD_STEP        := 8
kauai_dpd_eco_FLAT_HOLD_SETUP_FLOOR := 100
kauai_dpd_eco_FLAT_HOLD_BUFFER      := BUFx2_ASAP7_75t_R

# One flat session: $(1) mode, $(2) corner. The top is the rounds' route, the lanes their final views.
negate_flat_env = $(call sta_env,kauai_dpd,$(1),$(2),$(ECO_TOP)/5_3_eco_rounds.v $(BUILD)/dpd_lane/6_final.v,$(strip \
  $(ECO_TOP)/5_3_eco_rounds.spef)) CHECK_SDC=$(ECO_SRC)/constraints/kauai_dpd_$(1).sdc CHECK_BLOCK=dpd_lane \
  CHECK_BLOCK_SPEF=$(BUILD)/dpd_lane/6_final_$(2).spef CHECK_BLOCK_SDC=$(ECO_SRC)/constraints/dpd_lane_$(1).sdc \
  CHECK_CHECKS='$(if $(filter $(2),$(CHECK_SETUP_CORNERS)),setup) hold' \
  FLAT_HOLD_TABLE=$(ECO_TOP)/reports/flat_hold_$(1)_$(2).txt
negate_flat_tables := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(ECO_TOP)/reports/flat_hold_$(mode)_$(corner).txt))

# $(1) mode, $(2) corner
define negate_report
	$(call run,kauai_dpd_eco,5_14_report_$(1)_$(2),env ECO_MODE=$(1) CORNER=$(2) \
	  SDC_FILE=$(if $(filter shift,$(1)),$(kauai_dpd_eco_SHIFT_SDC),$(kauai_dpd_eco_SDC)) $(OPENROAD) flow/eco_report.tcl)

endef

$(ECO_TOP)/stamps/eco: $(ECO_TOP)/5_route.odb $(BUILD)/dpd_lane/6_final.v FORCE
	$(call stamp,kauai_dpd_eco,$^ $(kauai_dpd_eco_SDC) $(kauai_dpd_eco_SHIFT_SDC) flow/load_corners.tcl \
	  flow/extract.tcl flow/eco.tcl flow/eco_report.tcl flow/negate_netlist.tcl flow/negate_flat_hold.tcl \
	  flow/checks/load_design.tcl flow/negate_flat_hold.py flow/negate_eco.py \
	  $(foreach corner,SS TT FF,$(BUILD)/dpd_lane/6_final_$(corner).spef),$(eco_settings) FLAT_HOLD_%)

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
	$(call run,kauai_dpd_eco,5_8_eco_shift_again,env ECO_MODE=shift ECO_INPUT=5_3_eco_func ECO_OUTPUT=5_3_eco_rounds \
	  SDC_FILE=$(kauai_dpd_eco_SHIFT_SDC) $(OPENROAD) flow/eco.tcl)
	$(call run,kauai_dpd_eco,5_9_extract,env INPUT=5_3_eco_rounds.odb SPEF=5_3_eco_rounds.spef RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/extract.tcl)
	$(call run,kauai_dpd_eco,5_10_netlist,env INPUT=5_3_eco_rounds.odb $(OPENROAD) flow/negate_netlist.tcl)
	@echo "[kauai_dpd_eco] 5_11_flat_hold_timing"
	@pids=""; \
	  $(foreach mode,func shift,$(foreach corner,SS TT FF,env $(call negate_flat_env,$(mode),$(corner)) \
	    $(CHECK_STA) flow/negate_flat_hold.tcl > $(ECO_TOP)/logs/5_11_flat_hold_$(mode)_$(corner).log 2>&1 & \
	    pids="$$pids $$!";)) \
	  for pid in $$pids; do wait $$pid || { tail -n 5 $(ECO_TOP)/logs/5_11_flat_hold_*.log; exit 1; }; done
	$(call run,kauai_dpd_eco,5_12_flat_hold,$(OPENROAD_PY) flow/negate_flat_hold.py $(ECO_TOP)/5_3_eco_rounds.odb \
	  $(ECO_TOP)/5_3_eco.odb $(ECO_TOP)/reports/flat_hold.txt $(negate_flat_tables))
	$(call run,kauai_dpd_eco,5_13_extract,env INPUT=5_3_eco.odb SPEF=5_3_eco.spef RCX_RULES=$(RCX_RULES) \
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

# HAND-OFF OF THE ECO'S TOP
# The ECO's top keeps the cell name kauai_dpd, so its views in build/handoff/kauai_dpd_eco carry the
# 1.0.1 top's file names. The Liberty views are written as the 1.0.1 top's are (flow/abstract.tcl,
# one corner a session, with the patched SDC), held to the same writer's view with the lanes flat,
# and go through the view check of the 1.0.1 top, flat comparison included. Its SDCs are resolved
# and its timing excerpted at each corner as the 1.0.1 levels' are (flow/timing_excerpts.tcl),
# with the patched constraints, and the flat rows come from the ECO's own flat run.
ECO_HANDOFF := $(HANDOFF)/kauai_dpd_eco

# FLAT VIEWS OF THE ECO'S TOP
# $(1) mode, $(2) corner
eco_flat_env = $(call sta_env,kauai_dpd,$(1),$(2),$(ECO_TOP)/6_final.v $(BUILD)/dpd_lane/6_final.v,$(ECO_TOP)/6_final_$(2).spef) \
  CHECK_SDC=$(ECO_SRC)/constraints/kauai_dpd_$(1).sdc CHECK_BLOCK=dpd_lane \
  CHECK_BLOCK_SPEF=$(BUILD)/dpd_lane/6_final_$(2).spef CHECK_BLOCK_SDC=$(ECO_SRC)/constraints/dpd_lane_$(1).sdc
eco_flat_view_files = $(ECO_TOP)/6_final.v $(BUILD)/dpd_lane/6_final.v $(ECO_TOP)/6_final_$(2).spef \
  $(BUILD)/dpd_lane/6_final_$(2).spef $(ECO_SRC)/constraints/kauai_dpd_$(1).sdc $(ECO_SRC)/constraints/dpd_lane_$(1).sdc
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_view,kauai_dpd_eco,$(corner),$(call eco_flat_env,func,$(corner)),\
  $(call eco_flat_view_files,func,$(corner))))\
  $(eval $(ECO_TOP)/stamps/flat_view_$(corner): $(ECO_SRC)/design.json))

# The flat comparison must fail on the FF view of the ECO's top as the writer wrote it, whose
# hold requirements on the host pins lie below flat timing's.
.PHONY: flat-view-check-selftest
flat-view-check-selftest: $(ECO_TOP)/view_reference_FF.txt $(ECO_TOP)/flat_view_FF.lib
	@mkdir -p $(SELFTEST)
	! $(CHECK_PYTHON) flow/checks/view_check.py --view $(ECO_TOP)/kauai_dpd_FF.lib --reference $< \
	  --block-view $(subst CORNER,FF,$(kauai_dpd_BLOCK_LIB)) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --flat-view $(ECO_TOP)/flat_view_FF.lib --report $(SELFTEST)/flat_view_check_eco_FF.txt > /dev/null
	grep -Eq '^hold +host_sym .*FAIL: optimistic against flat' $(SELFTEST)/flat_view_check_eco_FF.txt
	@echo "flat-view-check-selftest: the check failed on the ECO top's FF view as written"

# TIMING OF THE ECO'S TOP
# One openroad session a mode and corner, as for the 1.0.1 levels, with the patched SDC. Each
# writes the resolved SDC of its mode and corner and the top's timing table.
$(ECO_TOP)/stamps/handoff_timing: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef $(ECO_SRC)/design.json FORCE
	$(call stamp,kauai_dpd_eco,$(filter-out FORCE,$^) $(foreach mode,$(HANDOFF_MODES),$(ECO_SRC)/constraints/kauai_dpd_$(mode).sdc) \
	  flow/timing_excerpts.tcl $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(kauai_dpd_BLOCK_LIB))),BLOCK_LIB LANE_MASTER)

# $(1) mode, $(2) corner
define eco_timing_session
$(ECO_HANDOFF)/timing/kauai_dpd_$(1)_$(2).tsv $(ECO_HANDOFF)/kauai_dpd_$(1)_$(2).sdc &: $(ECO_TOP)/stamps/handoff_timing
	@mkdir -p $(ECO_HANDOFF)/timing
	$$(call run,kauai_dpd_eco,8_timing_$(1)_$(2),env MODE=$(1) CORNER=$(2) HANDOFF=$(ECO_HANDOFF) SDC_DIR=$(ECO_HANDOFF) \
	  TIMING_LEVEL=kauai_dpd TIMING_SDC=$(ECO_SRC)/constraints/kauai_dpd_$(1).sdc \
	  SETUP_CORNERS='$(CHECK_SETUP_CORNERS)' $$(OPENROAD) flow/timing_excerpts.tcl)
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_timing_session,$(mode),$(corner)))))

# The lane is release 1.0.1's, so its tables are the 1.0.1 lane's.
$(ECO_HANDOFF)/timing/dpd_lane_%.tsv: $(HANDOFF_TIMING)/dpd_lane_%.tsv
	@mkdir -p $(@D)
	cp $< $@

# The flat rows are the ECO's own flat run, started here once the ECO's top is routed.
eco_flat_sessions := $(addprefix $(abspath $(ECO_CHECKS))/flat/,$(notdir $(flat_sessions)))
$(ECO_HANDOFF)/timing/timing.rst: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(ECO_HANDOFF)/timing/kauai_dpd_$(mode)_$(corner).tsv $(ECO_HANDOFF)/timing/dpd_lane_$(mode)_$(corner).tsv)) \
    $(ECO_CHECKS)/ready flow/timing_excerpts.py FORCE
	$(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_CHECKS)) THREADS=$(THREADS) $(eco_flat_sessions)
	$(CHECK_PYTHON) flow/timing_excerpts.py --levels $(LEVELS) --modes $(HANDOFF_MODES) \
	  --setup-corners $(CHECK_SETUP_CORNERS) --hold-corners $(CHECK_CORNERS) --sessions $(ECO_HANDOFF)/timing \
	  --flat $(ECO_CHECKS)/flat --srams $(MACRO_NAMES) --report $@ \
	  --title "Timing at three corners, release 1.1 top (ECO)" \
	  --flat-run "the ECO's own flat timing run (make eco-checks, build/eco/checks/flat)"

$(ECO_TOP)/stamps/abstract: $(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.spef FORCE
	$(call stamp,kauai_dpd_eco,$^ $(kauai_dpd_eco_SDC) $(subst CORNER,SS,$(kauai_dpd_BLOCK_LIB)) \
	  flow/view_session.tcl flow/abstract.tcl,$(place_settings))

$(ECO_TOP)/kauai_dpd.lef $(foreach corner,SS TT FF,$(ECO_TOP)/kauai_dpd_$(corner).lib) &: $(ECO_TOP)/stamps/abstract
	$(call run,kauai_dpd_eco,7_abstract_SS,env ABSTRACT_SOURCE=6_final CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$(call run,kauai_dpd_eco,7_abstract_TT,env ABSTRACT_SOURCE=6_final CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$(call run,kauai_dpd_eco,7_abstract_FF,env ABSTRACT_SOURCE=6_final CORNER=FF $(OPENROAD) flow/abstract.tcl)

# $(1) corner
define eco_corner_views
$(ECO_TOP)/view_reference_$(1).txt: $(ECO_TOP)/kauai_dpd_$(1).lib $(view_check_inputs) FORCE
	$$(call run,kauai_dpd_eco,9_view_reference_$(1),env ABSTRACT_SOURCE=6_final CORNER=$(1) \
	  VIEW_REFERENCE=$$@.part $$(OPENROAD) flow/checks/view_check.tcl)
	mv $$@.part $$@

$(ECO_HANDOFF)/view_check_$(1).txt: $(ECO_TOP)/view_reference_$(1).txt $(ECO_TOP)/handoff_view_$(1).lib
	@mkdir -p $$(@D)
	$(CHECK_PYTHON) flow/checks/view_check.py --view $(ECO_TOP)/kauai_dpd_$(1).lib --reference $$< \
	  --block-view $(subst CORNER,$(1),$(kauai_dpd_BLOCK_LIB)) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --flat-view $(ECO_TOP)/flat_view_$(1).lib --held-view $(ECO_TOP)/handoff_view_$(1).lib \
	  --report $(ECO_TOP)/reports/view_check_$(1).txt > /dev/null || \
	  { grep -v 'pass$$$$' $(ECO_TOP)/reports/view_check_$(1).txt; exit 1; }
	cp $(ECO_TOP)/reports/view_check_$(1).txt $$@

$(ECO_HANDOFF)/kauai_dpd_$(1).lib: $(ECO_TOP)/handoff_view_$(1).lib $(ECO_HANDOFF)/view_check_$(1).txt
	cp $$< $$@

$(ECO_HANDOFF)/kauai_dpd_$(1).spef: $(ECO_TOP)/6_final_$(1).spef
	@mkdir -p $$(@D)
	cp -L $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_corner_views,$(corner))))

$(ECO_HANDOFF)/kauai_dpd.gds: $(ECO_TOP)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/kauai_dpd.lef: $(ECO_TOP)/kauai_dpd.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/kauai_dpd.v: $(ECO_TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_TOP)/6_final.v $@

$(ECO_HANDOFF)/cell_checks.txt: $(ECO_CHECKS)/ready $(ECO_TOP)/6_final.odb
	@mkdir -p $(@D)
	rm -f $(ECO_TOP)/reports/cell_checks.txt
	-$(MAKE) -C $(ECO_SRC) --no-print-directory BUILD=$(abspath $(ECO_CHECKS)) THREADS=$(THREADS) kauai_dpd-cell-checks
	cp $(ECO_TOP)/reports/cell_checks.txt $@

eco_handoff_files := $(addprefix $(ECO_HANDOFF)/,kauai_dpd.gds kauai_dpd.lef kauai_dpd.v cell_checks.txt \
  $(foreach corner,$(HANDOFF_CORNERS),kauai_dpd_$(corner).lib view_check_$(corner).txt kauai_dpd_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),kauai_dpd_$(mode)_$(corner).sdc)) timing/timing.rst)

$(ECO_HANDOFF)/MANIFEST: $(eco_handoff_files) view-check-selftest flat-view-check-selftest
	@echo "# release 1.1 top (ECO) hand-off views, written by make handoff (flow/negate.mk)" > $@.part
	@echo "# database $(ECO_TOP)/6_final.odb sha256 $$(sha256sum $(ECO_TOP)/6_final.odb | cut -c1-64)" >> $@.part
	@echo "# checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)" >> $@.part
	@printf 'file\twhat\tmake target\tbuilt from\tsha256\n' >> $@.part
	@$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd.gds,layout with the kit's cells merged (the kit's SRAMs have no layout and stay empty cells),$(ECO_TOP)/6_final.gds,$(ECO_TOP)/6_final.def)
	@$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd.lef,abstract LEF,$(ECO_TOP)/kauai_dpd.lef,$(ECO_TOP)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd_$(corner).lib,Liberty timing view at $(corner) written in a session of its own without driving cells and with scan_en free so that one view serves both modes and held figure by figure to the same writer's view with the lanes flat,$(ECO_TOP)/handoff_view_$(corner).lib,$(ECO_TOP)/6_final.odb with 6_final.spef and the patched kauai_dpd_func.sdc and $(ECO_TOP)/flat_view_$(corner).lib);)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(ECO_HANDOFF)/view_check_$(corner).txt,check of the $(corner) view: clock-tree arcs against the earliest and latest sink and setup and hold arcs of a few inputs against the writer's own session and every figure of the view that ships against the flat view,$(ECO_HANDOFF)/view_check_$(corner).txt,$(ECO_TOP)/kauai_dpd_$(corner).lib and $(ECO_TOP)/view_reference_$(corner).txt and $(ECO_TOP)/flat_view_$(corner).lib);)
	@$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd.v,final netlist with scan chains and without supply pins,$(ECO_TOP)/6_final.v,$(ECO_TOP)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd_$(corner).spef,parasitics for $(corner). The kit has one extraction rule set so all three corners are one extraction (6_final.spef),$(ECO_TOP)/6_final_$(corner).spef,$(ECO_TOP)/6_final.odb);)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(ECO_HANDOFF)/kauai_dpd_$(mode)_$(corner).sdc,self-contained SDC of the $(mode) mode at $(corner): write_sdc of the patched kauai_dpd_$(mode).sdc with its port delays resolved on the clock arrivals of this corner,$(ECO_HANDOFF)/kauai_dpd_$(mode)_$(corner).sdc,$(ECO_TOP)/6_final.odb with 6_final_$(corner).spef and eco/negate.patch);))
	@$(call manifest_row,$(ECO_HANDOFF)/timing/timing.rst,setup at SS and hold at SS TT and FF in both modes for the lane and the ECO's top and flat,$(ECO_HANDOFF)/timing/timing.rst,$(ECO_TOP)/6_final.odb and $(BUILD)/dpd_lane/6_final.odb)
	@$(call manifest_row,$(ECO_HANDOFF)/cell_checks.txt,hold-buffer share against the 8% limit with the SLVT share and utilization,kauai_dpd-cell-checks on the ECO's top,$(ECO_TOP)/6_final.odb)
	mv $@.part $@

handoff: $(ECO_HANDOFF)/MANIFEST
