# RELEASE 1.2: THE 1125 MHZ GRADE
# The grade is synthesized afresh from release 1.1's sources, the 1.0.1 sources with
# eco/negate.patch, in a copy of its own (build/g1125/src). There the grade's constraints take the
# place of the released ones and its settings (flow/grade_1125.mk) are read last, and the released
# flow builds both levels into build/g1125, so the released databases in build/ stay as they are
# and the two can run side by side. The grade's synthesis comes out as release 1.1's, so the
# outline solved from it is release 1.0's.
G1125     := $(BUILD)/g1125
G1125_SRC := $(G1125)/src
g1125_make = $(MAKE) -C $(G1125_SRC) --no-print-directory BUILD=$(abspath $(G1125)) GRADE=1125 THREADS=$(THREADS)
g1125_period     := 0.888889
g1125_obs_period := 1.777778

# SOURCES
# A grade's own RTL change would be a patch applied after eco/negate.patch (eco/g1125.patch).
g1125_patch := $(wildcard eco/g1125.patch)

$(G1125)/stamps/src: FORCE
	$(call stamp,g1125,$(eco_files) eco/negate.patch $(g1125_patch),)

$(G1125_SRC)/design.json: $(G1125)/stamps/src
	rm -rf $(G1125_SRC)
	mkdir -p $(G1125_SRC)
	@echo "copy of $(eco_paths) into $(G1125_SRC)"
	@tar -c $(eco_files) | tar -x -C $(G1125_SRC)
	patch -p1 -s -d $(G1125_SRC) < eco/negate.patch
	$(if $(g1125_patch),patch -p1 -s -d $(G1125_SRC) < $(g1125_patch))
	cd $(G1125_SRC)/constraints && cp dpd_lane_1125_func.sdc dpd_lane_func.sdc && \
	  cp kauai_dpd_1125_func.sdc kauai_dpd_func.sdc
	touch $@

# DESIGN DESCRIPTIONS
# The grade's clocks, and the top's bench at the grade's period.
$(G1125)/design.json: $(G1125_SRC)/design.json flow/eco_design.py
	$(PYTHON) flow/eco_design.py $< $@ --bench-define 'CASES_DIR="$(G1125_SRC)/tests/cases/"' \
	  $(foreach port,core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3,--period $(port)=$(g1125_period)) \
	  --period obs_clk=$(g1125_obs_period) --bench-plusarg +period_ns=$(g1125_period)

$(G1125)/designs/dpd_lane.json: $(G1125_SRC)/design.json flow/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_design.py $(G1125_SRC)/designs/dpd_lane.json $@ --root $(G1125_SRC) \
	  --bench-define 'CASES_DIR="$(G1125_SRC)/tests/cases/"' \
	  --period core_clk=$(g1125_period) --period lane_clk=$(g1125_period)

# FUNCTION AT THE GRADE'S CLOCKS
# The locked bench, coverage and mutants of both levels on the grade's sources, the top's bench
# at the grade's period.
.PHONY: ci-g1125-function
ci-g1125-function: $(G1125)/design.json $(G1125)/designs/dpd_lane.json
	signoff run signoff/kauai_dpd_1125.toml --only lock,design,bench,coverage,mutants --out $(CI)/kauai_dpd_1125_function
	signoff run signoff/dpd_lane_1125.toml --only lock,design,bench,coverage,mutants --out $(CI)/dpd_lane_1125_function

.PHONY: g1125-src g1125-gds g1125-lane g1125-views signoff-dpd_lane_1125 signoff-kauai_dpd_1125 g1125-checks
g1125-src: $(G1125)/design.json $(G1125)/designs/dpd_lane.json

# LAYOUT
g1125-lane: g1125-src
	$(g1125_make) $(abspath $(G1125))/dpd_lane/6_final.gds $(abspath $(G1125))/dpd_lane/dpd_lane.lef dpd_lane-picture

g1125-gds: g1125-lane
	$(g1125_make) kauai_dpd-gds views $(abspath $(G1125))/kauai_dpd/6_final.png kauai_dpd-picture

# SIGN-OFF
signoff-dpd_lane_1125: g1125-lane
	signoff run signoff/dpd_lane_1125.toml $(SIGNOFF_FLAGS)

signoff-kauai_dpd_1125: g1125-gds
	cmp $(G1125)/kauai_dpd/power_sources.toml signoff/kauai_dpd.power.toml
	signoff run signoff/kauai_dpd_1125.toml $(SIGNOFF_FLAGS)

# OWN CHECKS
# The released own checks run from the grade's copy on its build, with the grade's sign-off runs
# where the checks read the released ones.
g1125-checks: g1125-gds
	mkdir -p $(G1125)/signoff
	ln -sfn $(abspath $(BUILD)/signoff/kauai_dpd_1125) $(G1125)/signoff/kauai_dpd
	ln -sfn $(abspath $(BUILD)/signoff/dpd_lane_1125) $(G1125)/signoff/dpd_lane
	$(g1125_make) -k $(OWN_CHECKS)

# HOLD BUFFERS ON HOST PATHS
# The grade's top must place none: the lane meets host hold beside its FIFO registers. The check
# must fail on release 1.1's top, whose routing stages and flat hold round placed them.
.PHONY: g1125-host-hold selftest-host-hold
g1125-host-hold: g1125-gds
	$(CHECK_OPENROAD_PY) flow/checks/host_hold_buffers.py $(G1125)/kauai_dpd/6_final.odb \
	  --hold-names $(call quote_each,$(CHECK_HOLD_NAMES)) --report $(G1125)/kauai_dpd/reports/host_hold_buffers.txt

selftest-host-hold: $(ECO_TOP)/6_final.odb
	@mkdir -p $(SELFTEST)
	! $(CHECK_OPENROAD_PY) flow/checks/host_hold_buffers.py $< --hold-names $(call quote_each,$(CHECK_HOLD_NAMES)) \
	  --report $(SELFTEST)/host_hold_buffers_eco.txt
	grep -Eq '^hold buffer hold_flat_.* on host_sym' $(SELFTEST)/host_hold_buffers_eco.txt
	@echo "selftest-host-hold: the check failed on release 1.1's top"

# FLAT TIMING AGAINST THE TOP'S RUN AT THE LANE PINS
# Every lane pin's worst setup and hold slack, flat and with the lanes as their views, at SS, TT
# and FF in both modes, from the grade's copy, where the constraints are the grade's.
.PHONY: g1125-lane-pins
g1125-lane-pins: g1125-gds
	$(g1125_make) -j4 lane-pin-compare

# The grade's own checks fail on the released databases, so their self-tests run with those.
G1125_SIGNOFF   := signoff-dpd_lane_1125 signoff-kauai_dpd_1125 g1125-checks clock-pin-slew g1125-host-hold \
  g1125-lane-pins
G1125_SELFTESTS := selftest-clock-pin-slew selftest-host-hold

# HAND-OFF
# The grade's views, by the released hand-off rules run in the grade's copy, into
# build/handoff/g1125 with a folder and a MANIFEST a level.
G1125_HANDOFF := $(abspath $(HANDOFF))/g1125
.PHONY: g1125-handoff
g1125-handoff: g1125-gds
	$(g1125_make) HANDOFF=$(G1125_HANDOFF) $(foreach level,$(LEVELS),$(G1125_HANDOFF)/$(level)/MANIFEST) \
	  $(G1125_HANDOFF)/MANIFEST

handoff: g1125-handoff
