# LIMITS
# The specification's Targets, in ps and percent
CHECK_INSERTION_PS      := core_clk=595 lane_clk*=595 obs_clk=350 apb_clk=350
# core_clk is held to 60 ps in each level, so that the levels nest within 100 ps. Every other
# domain has the specification's 80 ps.
CHECK_SKEW_PS           := core_clk=60 *=80
CHECK_HIERARCHY_SKEW_PS := core_clk=100
CHECK_HOLD_SHARE_PCT    := 8
CHECK_SLVT_SHARE_PCT    := 28
CHECK_SKEW_BUDGET_PS    :=

# SETTINGS
CHECK_MODES         := func shift
CHECK_CORNERS       := SS TT FF
CHECK_SETUP_CORNERS := SS
# Hold repair names its buffers hold* in the tree, route and ECO stages alike.
CHECK_HOLD_NAMES    := hold*
CHECK_SLVT_MASTERS  := *_ASAP7_75t_SL
# Set to none only for views whose top has no extraction yet, and the reports say so.
CHECK_TOP_PARASITICS := extracted

FLAT              := $(BUILD)/flat
ARRIVALS          := $(BUILD)/checks
SELFTEST          := $(BUILD)/checks/selftest
CHECK_STA         := sta -no_init -no_splash -threads 1 -exit
CHECK_OPENROAD_PY := openroad -python -no_splash -threads 1
CHECK_PYTHON      := $(or $(PYTHON),python3)

final_view = $(BUILD)/$(1)/6_final
quote_each = $(foreach word,$(1),'$(word)')
top_spef = $(if $(filter none,$(CHECK_TOP_PARASITICS)),,$(call final_view,kauai_dpd)_$(1).spef)

# Tool settings for one sta session. $(1) design, $(2) mode, $(3) corner, $(4) netlists, $(5) level SPEF
sta_env = CHECK_DESIGN=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_LIBS='$(LIBS_$(3)) $(MACRO_LIB)' \
  CHECK_NETLISTS='$(4)' CHECK_SPEF='$(5)' CHECK_SDC=constraints/$(1)_$(2).sdc
# The lanes inside the top, each with the lane's SPEF and the lane's own exceptions
flat_env = $(call sta_env,kauai_dpd,$(1),$(2),$(call final_view,kauai_dpd).v $(call final_view,dpd_lane).v,$(call top_spef,$(2))) \
  CHECK_BLOCK=dpd_lane CHECK_BLOCK_SPEF=$(call final_view,dpd_lane)_$(2).spef CHECK_BLOCK_SDC=constraints/dpd_lane_$(1).sdc
lane_env = $(call sta_env,dpd_lane,$(1),$(2),$(call final_view,dpd_lane).v,$(call final_view,dpd_lane)_$(2).spef)

# Runs one sta session with its log beside the result, which appears only when the run ends.
# $(1) settings, $(2) script, $(3) log
define check_sta
	@mkdir -p $(@D) $(dir $(3))
	@echo "[checks] $(notdir $@)"
	@env $(1) CHECK_REPORT=$@.part CHECK_ARRIVALS=$@.part CHECK_PATHS=$(@D)/paths_$(notdir $@) \
	  $(CHECK_STA) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@mv $@.part $@
endef

# The checks read the routed views as they stand and never build them, and every target runs
# again on each call.
.PHONY: checks flat-timing clock-check-hier checks-selftest \
        $(addsuffix -clock-check,$(LEVELS)) $(addsuffix -cell-checks,$(LEVELS))

checks: eco-agreement flat-timing clock-check-hier $(addsuffix -clock-check,$(LEVELS)) $(addsuffix -cell-checks,$(LEVELS))

# FLAT TIMING
# One session a mode and corner, with setup at the slow corner and hold at all three.
flat_sessions := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(FLAT)/timing_$(mode)_$(corner).txt))
session_mode   = $(word 1,$(subst _, ,$*))
session_corner = $(word 2,$(subst _, ,$*))

$(FLAT)/timing_%.txt: FORCE
	$(call check_sta,$(call flat_env,$(session_mode),$(session_corner)) \
	  CHECK_CHECKS='$(if $(filter $(session_corner),$(CHECK_SETUP_CORNERS)),setup) hold',flow/checks/flat_timing.tcl,$(FLAT)/timing_$*.log)

flat-timing: $(flat_sessions)
	$(CHECK_PYTHON) flow/checks/timing_summary.py --setup-corners $(CHECK_SETUP_CORNERS) --hold-corners $(CHECK_CORNERS) \
	  --modes $(CHECK_MODES) --report $(FLAT)/flat_timing.txt $^

# CLOCK INSERTION AND SKEW
# The lane alone from its own ports, the top with the lanes flat from the top's ports, and
# core_clk over both levels together.
$(ARRIVALS)/dpd_lane_arrivals_%.txt: FORCE
	$(call check_sta,$(call lane_env,func,$*),flow/checks/clock_arrivals.tcl,$(ARRIVALS)/dpd_lane_arrivals_$*.log)

$(ARRIVALS)/kauai_dpd_arrivals_%.txt: FORCE
	$(call check_sta,$(call flat_env,func,$*),flow/checks/clock_arrivals.tcl,$(ARRIVALS)/kauai_dpd_arrivals_$*.log)

clock_limits := --insertion $(call quote_each,$(CHECK_INSERTION_PS)) --skew $(call quote_each,$(CHECK_SKEW_PS)) \
  --budget $(call quote_each,$(CHECK_SKEW_BUDGET_PS))

dpd_lane-clock-check: $(foreach corner,$(CHECK_CORNERS),$(ARRIVALS)/dpd_lane_arrivals_$(corner).txt)
	@mkdir -p $(BUILD)/dpd_lane/reports
	$(CHECK_PYTHON) flow/checks/clock_check.py --level dpd_lane --domains core_clk lane_clk $(clock_limits) \
	  --arrivals $^ --report $(BUILD)/dpd_lane/reports/clock_check.txt

kauai_dpd-clock-check: $(foreach corner,$(CHECK_CORNERS),$(ARRIVALS)/kauai_dpd_arrivals_$(corner).txt)
	@mkdir -p $(BUILD)/kauai_dpd/reports
	$(CHECK_PYTHON) flow/checks/clock_check.py --level kauai_dpd \
	  --domains core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 obs_clk apb_clk $(clock_limits) \
	  --arrivals $^ --report $(BUILD)/kauai_dpd/reports/clock_check.txt

clock-check-hier: $(foreach corner,$(CHECK_CORNERS),$(ARRIVALS)/kauai_dpd_arrivals_$(corner).txt)
	@mkdir -p $(FLAT)
	$(CHECK_PYTHON) flow/checks/clock_check.py --level kauai_dpd --domains core_clk $(clock_limits) \
	  --hierarchy-skew $(call quote_each,$(CHECK_HIERARCHY_SKEW_PS)) --hierarchy-only --arrivals $^ --report $(FLAT)/clock_hierarchy.txt

# ECO AGAINST SIGN-OFF
# The ECO's own per-corner tables of the worst ten setup and hold paths against sign-off's
# slack on the same paths, once both levels' sign-off runs have been made.
eco-agreement:
	@mkdir -p $(BUILD)/checks
	$(CHECK_PYTHON) flow/checks/eco_agreement.py --level kauai_dpd $(BUILD)/kauai_dpd/reports $(BUILD)/signoff/kauai_dpd \
	  --level dpd_lane $(BUILD)/dpd_lane/reports $(BUILD)/signoff/dpd_lane | tee $(BUILD)/checks/eco_agreement.txt

# HOLD BUFFERS, VT MIX AND UTILIZATION
# Starting utilization is read from the floorplan, and the top's from the rows of its logic band.
cell_limits = --hold-names $(call quote_each,$(CHECK_HOLD_NAMES)) --hold-limit $(CHECK_HOLD_SHARE_PCT) \
  --slvt-masters $(call quote_each,$(CHECK_SLVT_MASTERS)) --slvt-limit $(CHECK_SLVT_SHARE_PCT) \
  --utilization $(or $($(1)_CHECK_UTILIZATION),$($(1)_UTILIZATION)) --tolerance $($(1)_UTILIZATION_TOLERANCE) --placed-max $($(1)_PLACED_UTILIZATION_MAX)

dpd_lane-cell-checks:
	@mkdir -p $(BUILD)/dpd_lane/reports
	$(CHECK_OPENROAD_PY) flow/checks/cell_checks.py --level dpd_lane --final $(call final_view,dpd_lane).odb \
	  --floorplan $(BUILD)/dpd_lane/2_floorplan.odb $(call cell_limits,dpd_lane) --report $(BUILD)/dpd_lane/reports/cell_checks.txt

kauai_dpd-cell-checks:
	@mkdir -p $(BUILD)/kauai_dpd/reports
	$(CHECK_OPENROAD_PY) flow/checks/cell_checks.py --level kauai_dpd --final $(call final_view,kauai_dpd).odb \
	  --floorplan $(BUILD)/kauai_dpd/2_floorplan.odb --outline $(BUILD)/kauai_dpd/outline.json \
	  --block dpd_lane --block-final $(call final_view,dpd_lane).odb $(call cell_limits,kauai_dpd) \
	  --report $(BUILD)/kauai_dpd/reports/cell_checks.txt

# SELF-TESTS
# Each check runs on a doctored copy of the routed views and must fail there, for the reason
# that the copy was given. The lane's copy delays one lane_clk register's clock by a chain of
# delay cells, so its insertion, its hold and the setup of its fanout all break. The top's
# copy hangs one SRAM clock pin on a buffer chain of its own, off the register tree.
SELFTEST_LANE := $(SELFTEST)/dpd_lane_delayed_clock.v
SELFTEST_TOP  := $(SELFTEST)/kauai_dpd_sram_tree.v
selftest_lane_env = $(call sta_env,dpd_lane,func,SS,$(SELFTEST_LANE),$(call final_view,dpd_lane)_SS.spef)
selftest_flat_env = $(call sta_env,kauai_dpd,func,SS,$(SELFTEST_TOP) $(SELFTEST_LANE),$(call top_spef,SS)) \
  CHECK_BLOCK=dpd_lane CHECK_BLOCK_SPEF=$(call final_view,dpd_lane)_SS.spef CHECK_BLOCK_SDC=constraints/dpd_lane_func.sdc

# Passes only when the command fails and its report holds every given line. $(1) command, $(2) report, $(3) lines
define expect_failure
	@if $(1) > $(2).log 2>&1; then echo "selftest: the check passed a doctored input ($(2))"; exit 1; fi
	@for line in $(3); do grep -qF -- "$$line" $(2) || { echo "selftest: '$$line' missing from $(2)"; exit 1; }; done
	@echo "selftest: $(notdir $(2)) failed as it must"
endef

$(SELFTEST_LANE): FORCE
	@mkdir -p $(@D)
	$(CHECK_PYTHON) flow/checks/doctor_netlist.py $(call final_view,dpd_lane).v $@ --master 'SDFH.*' --pin CLK \
	  --clock lane_clk --cell HB4xp67_ASAP7_75t_R --stages 40 --name-file $(SELFTEST)/delayed_register.txt

$(SELFTEST_TOP): FORCE
	@mkdir -p $(@D)
	$(CHECK_PYTHON) flow/checks/doctor_netlist.py $(call final_view,kauai_dpd).v $@ --master fakeregfile_64x64 --pin rclk \
	  --cell BUFx4_ASAP7_75t_R --stages 2 --name-file $(SELFTEST)/separate_sram.txt

$(SELFTEST)/clock_arrivals.txt: $(SELFTEST_LANE)
	$(call check_sta,$(selftest_lane_env),flow/checks/clock_arrivals.tcl,$(SELFTEST)/clock_arrivals.log)

$(SELFTEST)/flat_clock_arrivals.txt: $(SELFTEST_LANE) $(SELFTEST_TOP)
	$(call check_sta,$(selftest_flat_env),flow/checks/clock_arrivals.tcl,$(SELFTEST)/flat_clock_arrivals.log)

$(SELFTEST)/timing_func_SS.txt: $(SELFTEST_LANE) $(SELFTEST_TOP)
	$(call check_sta,$(selftest_flat_env) CHECK_CHECKS='setup hold',flow/checks/flat_timing.tcl,$(SELFTEST)/timing.log)

.PHONY: selftest-clock selftest-sram-tree selftest-flat selftest-cells
selftest-clock: $(SELFTEST)/clock_arrivals.txt
	$(call expect_failure,$(CHECK_PYTHON) flow/checks/clock_check.py --level dpd_lane --domains core_clk lane_clk \
	  $(clock_limits) --arrivals $< --report $(SELFTEST)/clock_check.txt,$(SELFTEST)/clock_check.txt,\
	  "$$(cat $(SELFTEST)/delayed_register.txt)/CLK after" "skew in dpd_lane")

selftest-sram-tree: $(SELFTEST)/flat_clock_arrivals.txt
	$(call expect_failure,$(CHECK_PYTHON) flow/checks/clock_check.py --level kauai_dpd --domains core_clk \
	  $(clock_limits) --arrivals $< --report $(SELFTEST)/sram_tree.txt,$(SELFTEST)/sram_tree.txt,\
	  "not on the register tree: $$(cat $(SELFTEST)/separate_sram.txt)/rclk" \
	  "$$(sed 's|^|u_lane0/|' $(SELFTEST)/delayed_register.txt)/CLK after")

selftest-flat: $(SELFTEST)/timing_func_SS.txt
	$(call expect_failure,$(CHECK_PYTHON) flow/checks/timing_summary.py --setup-corners SS --hold-corners SS \
	  --modes func --report $(SELFTEST)/flat_timing.txt $<,$(SELFTEST)/flat_timing.txt,\
	  "miss: setup at SS in func mode" "miss: hold at SS in func mode")
	@grep -qF "$$(cat $(SELFTEST)/delayed_register.txt)" $(SELFTEST)/paths_timing_func_SS.txt || \
	  { echo "selftest: the delayed register is not among the worst paths"; exit 1; }

# The lane's routed database gets unplaced cells named as hold buffers (a quarter of the core)
# and a third of its cells moved to SLVT, and its floorplan a tenth of the core in cells.
selftest-cells:
	@mkdir -p $(SELFTEST)
	$(CHECK_OPENROAD_PY) flow/checks/doctor_db.py $(call final_view,dpd_lane).odb $(SELFTEST)/dpd_lane_final.odb \
	  --add-area-pct 25 --add-name hold_selftest --slvt-pct 34
	$(CHECK_OPENROAD_PY) flow/checks/doctor_db.py $(BUILD)/dpd_lane/2_floorplan.odb $(SELFTEST)/dpd_lane_floorplan.odb \
	  --add-area-pct 10
	$(call expect_failure,$(CHECK_OPENROAD_PY) flow/checks/cell_checks.py --level dpd_lane \
	  --final $(SELFTEST)/dpd_lane_final.odb --floorplan $(SELFTEST)/dpd_lane_floorplan.odb $(call cell_limits,dpd_lane) \
	  --report $(SELFTEST)/cell_checks.txt,$(SELFTEST)/cell_checks.txt,\
	  "hold_buffer_share      FAIL" "slvt_share             FAIL" "utilization_start      FAIL" "utilization_final      FAIL")

# The top's first functional setup row at SS is made 3 ps better than the ECO found it.
selftest-eco:
	@mkdir -p $(SELFTEST)/eco_reports
	cp $(BUILD)/kauai_dpd/reports/5_3_eco_timing_*.txt $(SELFTEST)/eco_reports/
	awk 'NR == 2 { $$4 = $$4 + 3 } { print }' $(BUILD)/kauai_dpd/reports/5_3_eco_timing_func_SS.txt \
	  > $(SELFTEST)/eco_reports/5_3_eco_timing_func_SS.txt
	$(call expect_failure,$(SHELL) -c "$(CHECK_PYTHON) flow/checks/eco_agreement.py --level kauai_dpd \
	  $(SELFTEST)/eco_reports $(BUILD)/signoff/kauai_dpd > $(SELFTEST)/eco_agreement.txt",$(SELFTEST)/eco_agreement.txt,\
	  "1 disagreements")

checks-selftest: selftest-clock selftest-sram-tree selftest-flat selftest-cells selftest-eco
