# HAND-OFF
# Chip integration takes every view of both levels from build/handoff, each level in its own
# folder with a MANIFEST. The views are copied or written from the final databases, and each
# rule depends on the stage that makes its source, so a missing or stale database is rebuilt.
HANDOFF         := $(BUILD)/handoff
HANDOFF_TIMING  := $(HANDOFF)/timing
HANDOFF_MODES   := $(CHECK_MODES)
HANDOFF_CORNERS := $(CHECK_CORNERS)

.PHONY: handoff timing-excerpts

handoff: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/MANIFEST) $(HANDOFF)/MANIFEST

timing-excerpts: $(HANDOFF_TIMING)/timing.rst

# TIMING SESSIONS
# One openroad session a level, mode and corner, with the signed-off SDC and that corner's
# Liberty and SPEF. Each writes the level's timing excerpt and its self-contained SDC.
$(BUILD)/%/stamps/handoff_timing: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.spef FORCE
	$(call stamp,$*,$^ $(foreach mode,$(HANDOFF_MODES),constraints/$*_$(mode).sdc) flow/timing_excerpts.tcl \
	  $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$($*_BLOCK_LIB))),BLOCK_LIB LANE_MASTER)

$(BUILD)/kauai_dpd/stamps/handoff_timing: $(BUILD)/dpd_lane/dpd_lane_SS.lib

# $(1) level, $(2) mode, $(3) corner
define timing_session
$(HANDOFF_TIMING)/$(1)_$(2)_$(3).tsv $(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc &: $(BUILD)/$(1)/stamps/handoff_timing
	@mkdir -p $(HANDOFF_TIMING) $(HANDOFF)/$(1)
	$$(call run,$(1),8_timing_$(2)_$(3),env MODE=$(2) CORNER=$(3) HANDOFF=$(HANDOFF) \
	  SETUP_CORNERS='$(CHECK_SETUP_CORNERS)' $$(OPENROAD) flow/timing_excerpts.tcl)
endef

$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_session,$(level),$(mode),$(corner))))))

session_tables := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TIMING)/$(level)_$(mode)_$(corner).tsv)))

# TIMING EXCERPTS
# The flat rows come from the flat timing run, which is started here only once both levels'
# final views exist, since it never builds them.
$(HANDOFF_TIMING)/timing.rst: $(session_tables) flow/timing_excerpts.py FORCE
	$(MAKE) --no-print-directory $(flat_sessions)
	$(CHECK_PYTHON) flow/timing_excerpts.py --levels $(LEVELS) --modes $(HANDOFF_MODES) \
	  --setup-corners $(CHECK_SETUP_CORNERS) --hold-corners $(CHECK_CORNERS) --sessions $(HANDOFF_TIMING) \
	  --flat $(FLAT) --srams $(MACRO_NAMES) --report $@

# HOLD BUFFERS
# The cell checks' own target writes the report. Its verdict is recorded and does not stop the
# hand-off, but a report that is not written does.
$(HANDOFF)/%/cell_checks.txt: $(BUILD)/%/6_final.odb $(BUILD)/%/2_floorplan.odb
	@mkdir -p $(@D)
	rm -f $(BUILD)/$*/reports/cell_checks.txt
	-$(MAKE) --no-print-directory $*-cell-checks
	cp $(BUILD)/$*/reports/cell_checks.txt $@

$(HANDOFF)/kauai_dpd/cell_checks.txt: $(BUILD)/dpd_lane/6_final.odb

$(HANDOFF)/hold_buffers.txt: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/cell_checks.txt)
	for level in $(LEVELS); do \
	  share=$$(grep '^hold_buffer_share' $(HANDOFF)/$$level/cell_checks.txt) || exit 1; \
	  printf '%-10s %s\n' $$level "$$share"; \
	done > $@

# VIEWS OF A LEVEL
# $(1) level
define level_views
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/6_final.v $$@
endef

# VIEW CHECK
# Each Liberty view is read back against a session that loads the final layout with the view
# writer's own settings (no driving cell, derates off, flow/view_session.tcl). Its clock-tree
# arcs must be the earliest and the latest sink of their clock, lanes' insertion included, and
# a few inputs' setup and hold arcs must match the session's. Both sides read the same
# arrivals, so they differ only by rounding, at most 0.0012 ps on run 13's layout
# (runs/14_views.rst). The tolerance of 0.5 ps is far above that and far below the faults
# that the check is for (107 ps on core_clk at SS in release 1.0).
# A top's check also compares every figure of the view that ships (port checks, clock-tree
# arcs, clock-to-output and pin-to-pin arcs) with the flat view, and fails where one lies on
# its optimistic side by more than the same tolerance: a setup or hold requirement, a max arc
# or a transition too small, a min clock-tree arc too large. It also fails where the view that
# ships is more optimistic than the view as written.
VIEW_TOLERANCE_PS := 0.5
view_check_inputs := flow/view_session.tcl flow/checks/view_check.tcl flow/checks/view_check.py

# The check must fail on the SS view that release 1.0 wrote, whose core_clk max arc lies below
# its min and whose lane clocks leave out the lanes' own insertion.
.PHONY: view-check-selftest
view-check-selftest: $(BUILD)/kauai_dpd/view_reference_SS.txt
	@mkdir -p $(SELFTEST)
	! $(CHECK_PYTHON) flow/checks/view_check.py --view tests/cases/kauai_dpd_SS_release_1_0.lib --reference $< \
	  --block-view $(subst CORNER,SS,$(kauai_dpd_BLOCK_LIB)) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  --report $(SELFTEST)/view_check_release_1_0.txt > /dev/null
	grep -Eq '^core_clk +rise .*FAIL: min above max' $(SELFTEST)/view_check_release_1_0.txt
	grep -Eq '^lane_clk0 +rise .*FAIL: min is not the earliest sink' $(SELFTEST)/view_check_release_1_0.txt
	@echo "view-check-selftest: the check failed on the release 1.0 view"

# VIEWS OF A TOP HELD TO FLAT TIMING
# A top's views read the lanes through the lanes' views, whose checks on the lane pins are
# scalar and taken at the clock-pin slew of the lane's own session, so they can be optimistic
# on the host pins by several ps. Each corner of a top therefore also gets a view written by
# the same writer with the lanes flat (flow/checks/flat_view.tcl: the lanes' routed netlists
# and SPEF read as the flat check reads them, with the view writer's own settings), and the
# view that ships takes, figure by figure, the pessimistic one of the two (flow/hold_view.py).
# The flat check's own sessions are not the reference, since their SDC driver on the clock
# ports moves the earliest core_clk sink at SS by 34.8 ps.
FLAT_VIEW_LEVELS := kauai_dpd
flat_view_inputs := flow/checks/flat_view.tcl flow/checks/load_design.tcl flow/clock_tree_arcs.tcl

# $(1) folder of the top, $(2) corner, $(3) sta settings of the flat session, $(4) files they name
define flat_view
$(BUILD)/$(1)/stamps/flat_view_$(2): $(BUILD)/$(1)/6_final.odb $(BUILD)/dpd_lane/6_final.odb FORCE
	$$(call stamp,$(1),$(4) $(flat_view_inputs),)

$(BUILD)/$(1)/flat_view_$(2).lib: $(BUILD)/$(1)/stamps/flat_view_$(2)
	$$(call check_sta,$(3),flow/checks/flat_view.tcl,$(BUILD)/$(1)/logs/9_flat_view_$(2).log)

$(BUILD)/$(1)/handoff_view_$(2).lib: $(BUILD)/$(1)/kauai_dpd_$(2).lib $(BUILD)/$(1)/flat_view_$(2).lib flow/hold_view.py \
    flow/checks/view_check.py
	@mkdir -p $(BUILD)/$(1)/reports
	$(CHECK_PYTHON) flow/hold_view.py --view $(BUILD)/$(1)/kauai_dpd_$(2).lib --flat-view $(BUILD)/$(1)/flat_view_$(2).lib \
	  --output $$@ --log $(BUILD)/$(1)/reports/hold_view_$(2).txt
endef

# The flat session's files: $(1) mode, $(2) corner
flat_view_files = $(call final_view,kauai_dpd).v $(call final_view,dpd_lane).v $(call top_spef,$(2)) \
  $(call final_view,dpd_lane)_$(2).spef constraints/kauai_dpd_$(1).sdc constraints/dpd_lane_$(1).sdc
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_view,kauai_dpd,$(corner),$(call flat_env,func,$(corner)),\
  $(call flat_view_files,func,$(corner)))))

# The abstract step writes the three corners' Liberty together, and the final stage the SPEF.
# A top ships its view held to flat timing, and its view check compares that view with the
# flat one as well.
shipped_view = $(BUILD)/$(1)/$(if $(filter $(1),$(FLAT_VIEW_LEVELS)),handoff_view_$(2),$(1)_$(2)).lib
flat_check_args = $(if $(filter $(1),$(FLAT_VIEW_LEVELS)),--flat-view $(BUILD)/$(1)/flat_view_$(2).lib \
  --held-view $(BUILD)/$(1)/handoff_view_$(2).lib)

# $(1) level, $(2) corner
define corner_views
$(HANDOFF)/$(1)/$(1)_$(2).lib: $(call shipped_view,$(1),$(2)) $(HANDOFF)/$(1)/view_check_$(2).txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_$(2).spef: $(BUILD)/$(1)/6_final_$(2).spef
	@mkdir -p $$(@D)
	cp -L $$< $$@

$(BUILD)/$(1)/view_reference_$(2).txt: $(BUILD)/$(1)/$(1)_$(2).lib $(view_check_inputs) FORCE
	$$(call run,$(1),9_view_reference_$(2),env ABSTRACT_SOURCE=6_final CORNER=$(2) VIEW_REFERENCE=$$@.part \
	  $$(OPENROAD) flow/checks/view_check.tcl)
	mv $$@.part $$@

$(HANDOFF)/$(1)/view_check_$(2).txt: $(BUILD)/$(1)/view_reference_$(2).txt $(call shipped_view,$(1),$(2))
	@mkdir -p $$(@D) $(BUILD)/$(1)/reports
	$(CHECK_PYTHON) flow/checks/view_check.py --view $(BUILD)/$(1)/$(1)_$(2).lib --reference $$< \
	  $(if $($(1)_BLOCK_LIB),--block-view $(subst CORNER,$(2),$($(1)_BLOCK_LIB))) --tolerance-ps $(VIEW_TOLERANCE_PS) \
	  $(call flat_check_args,$(1),$(2)) --report $(BUILD)/$(1)/reports/view_check_$(2).txt > /dev/null || \
	  { grep -v 'pass$$$$' $(BUILD)/$(1)/reports/view_check_$(2).txt; exit 1; }
	cp $(BUILD)/$(1)/reports/view_check_$(2).txt $$@
endef

$(foreach level,$(LEVELS),$(eval $(call level_views,$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call corner_views,$(level),$(corner)))))

# MANIFESTS
# One row a file: what it is, the make target that built it, what it was built from, and its
# sha256. Descriptions take no commas, since they are arguments of call.
manifest_row = printf '%s\t%s\t%s\t%s\t%s\n' "$(notdir $(1))" "$(2)" "$(3)" "$(4)" "$$(sha256sum $(1) | cut -c1-64)" >> $@.part

# $(1) level
define level_manifest
	@$(call manifest_row,$(HANDOFF)/$(1)/$(1).gds,layout with the kit's cells merged (the kit's SRAMs have no layout and stay empty cells),$(BUILD)/$(1)/6_final.gds,$(BUILD)/$(1)/6_final.def)
	@$(call manifest_row,$(HANDOFF)/$(1)/$(1).lef,abstract LEF,$(BUILD)/$(1)/$(1).lef,$(BUILD)/$(1)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(HANDOFF)/$(1)/$(1)_$(corner).lib,Liberty timing view at $(corner) written in a session of its own without driving cells and with scan_en free so that one view serves both modes$(if $(filter $(1),$(FLAT_VIEW_LEVELS)), and held figure by figure to the same writer's view with the lanes flat),$(call shipped_view,$(1),$(corner)),$(BUILD)/$(1)/6_final.odb with 6_final.spef and constraints/$(1)_func.sdc$(if $(filter $(1),$(FLAT_VIEW_LEVELS)), and $(BUILD)/$(1)/flat_view_$(corner).lib));)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(HANDOFF)/$(1)/view_check_$(corner).txt,check of the $(corner) view: clock-tree arcs against the earliest and latest sink and setup and hold arcs of a few inputs against the writer's own session$(if $(filter $(1),$(FLAT_VIEW_LEVELS)), and every figure of the view that ships against the flat view),$(HANDOFF)/$(1)/view_check_$(corner).txt,$(BUILD)/$(1)/$(1)_$(corner).lib and $(BUILD)/$(1)/view_reference_$(corner).txt$(if $(filter $(1),$(FLAT_VIEW_LEVELS)), and $(BUILD)/$(1)/flat_view_$(corner).lib));)
	@$(call manifest_row,$(HANDOFF)/$(1)/$(1).v,final netlist with scan chains and without supply pins,$(BUILD)/$(1)/6_final.v,$(BUILD)/$(1)/6_final.odb)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(HANDOFF)/$(1)/$(1)_$(corner).spef,parasitics for $(corner). The kit has one extraction rule set so all three corners are one extraction (6_final.spef),$(BUILD)/$(1)/6_final_$(corner).spef,$(BUILD)/$(1)/6_final.odb);)
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc,self-contained SDC of the $(mode) mode at $(corner): write_sdc of the signed-off constraints/$(1)_$(mode).sdc with its port delays resolved on the clock arrivals of this corner,$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc,$(BUILD)/$(1)/6_final.odb with 6_final_$(corner).spef);))
	@$(call manifest_row,$(HANDOFF)/$(1)/cell_checks.txt,hold-buffer share against the 8% limit with the SLVT share and utilization,$(1)-cell-checks,$(BUILD)/$(1)/6_final.odb)
endef

level_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v cell_checks.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib view_check_$(corner).txt $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc)))

$(foreach level,$(LEVELS),$(eval $(HANDOFF)/$(level)/MANIFEST: $(call level_files,$(level))))

$(HANDOFF)/kauai_dpd/MANIFEST: view-check-selftest

$(HANDOFF)/%/MANIFEST:
	@echo "# $* hand-off views, written by make handoff (flow/handoff.mk)" > $@.part
	@echo "# database $(BUILD)/$*/6_final.odb sha256 $$(sha256sum $(BUILD)/$*/6_final.odb | cut -c1-64)" >> $@.part
	@echo "# checkout $$(git describe --always --dirty 2>/dev/null || echo unknown)" >> $@.part
	@printf 'file\twhat\tmake target\tbuilt from\tsha256\n' >> $@.part
	$(call level_manifest,$*)
	mv $@.part $@

$(HANDOFF)/MANIFEST: $(HANDOFF_TIMING)/timing.rst $(HANDOFF)/hold_buffers.txt
	@echo "# hand-off of both levels, written by make handoff (flow/handoff.mk)" > $@.part
	@printf 'file\twhat\tmake target\tbuilt from\tsha256\n' >> $@.part
	@$(call manifest_row,$(HANDOFF_TIMING)/timing.rst,setup at SS and hold at SS TT and FF in both modes for each level and flat,timing-excerpts,$(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb))
	@$(call manifest_row,$(HANDOFF)/hold_buffers.txt,hold-buffer share of each level against the 8% limit,handoff,$(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb))
	mv $@.part $@
