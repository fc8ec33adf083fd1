# CLOCK PIN SLEW AT THE LANES
# The 1125 MHz grade's top is read as its sign-off reads it, with each lane by its Liberty view,
# and the slew at every lane clock pin is held to the window that the lane's constraints take.
CLOCK_PIN_SLEW_BUILD     := $(G1125)
CLOCK_PIN_SLEW_TOP       := kauai_dpd
CLOCK_PIN_SLEW_SDC_func  := constraints/kauai_dpd_1125_func.sdc
CLOCK_PIN_SLEW_SDC_shift := constraints/kauai_dpd_shift.sdc
CLOCK_PIN_SLEW_WINDOW    := constraints/clock_pin_slew_1125.tcl
CLOCK_PIN_SLEW_LANES     := u_lane0 u_lane1 u_lane2 u_lane3
CLOCK_PIN_SLEW           := $(G1125)/checks/clock_pin_slew

# $(1) build folder, $(2) top's folder in it, $(3) mode, $(4) corner
slew_env = CHECK_DESIGN=kauai_dpd CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_LANE=dpd_lane \
  CHECK_LIBS='$(LIBS_$(4)) $(MACRO_LIB) $(1)/dpd_lane/dpd_lane_$(4).lib' CHECK_NETLISTS=$(1)/$(2)/6_final.v \
  CHECK_SPEF=$(1)/$(2)/6_final_$(4).spef
slew_sessions = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(1)/slew_$(mode)_$(corner).txt))
slew_check = $(CHECK_PYTHON) flow/checks/clock_pin_slew.py --window $(CLOCK_PIN_SLEW_WINDOW) --lanes $(CLOCK_PIN_SLEW_LANES) \
  --modes $(CHECK_MODES) --corners $(CHECK_CORNERS) --report $(1) $(2)

$(CLOCK_PIN_SLEW)/slew_%.txt: FORCE
	$(call check_sta,$(call slew_env,$(CLOCK_PIN_SLEW_BUILD),$(CLOCK_PIN_SLEW_TOP),$(session_mode),$(session_corner)) \
	  CHECK_SDC=$(CLOCK_PIN_SLEW_SDC_$(session_mode)),flow/checks/clock_pin_slew.tcl,$(CLOCK_PIN_SLEW)/slew_$*.log)

.PHONY: clock-pin-slew selftest-clock-pin-slew
clock-pin-slew: $(call slew_sessions,$(CLOCK_PIN_SLEW))
	$(call slew_check,$(CLOCK_PIN_SLEW)/clock_pin_slew.txt,$^)

# SELF-TEST
# The released 1.0.1 top leaves lane 3's core_clk pin on about 100 um of top wire with no
# buffer at the pin (about 85 ps of slew at FF), so the check must fail there in both modes,
# and for no other kind of miss.
CLOCK_PIN_SLEW_RELEASED := $(BUILD)
SELFTEST_SLEW           := $(SELFTEST)/clock_pin_slew

$(SELFTEST_SLEW)/slew_%.txt: FORCE
	$(call check_sta,$(call slew_env,$(CLOCK_PIN_SLEW_RELEASED),kauai_dpd,$(session_mode),$(session_corner)) \
	  CHECK_SDC=constraints/kauai_dpd_$(session_mode).sdc,flow/checks/clock_pin_slew.tcl,$(SELFTEST_SLEW)/slew_$*.log)

selftest-clock-pin-slew: $(call slew_sessions,$(SELFTEST_SLEW))
	$(call expect_failure,$(call slew_check,$(SELFTEST_SLEW)/clock_pin_slew.txt,$^),$(SELFTEST_SLEW)/clock_pin_slew.txt,\
	  "miss: u_lane3/core_clk at FF in func mode reads up to" "miss: u_lane3/core_clk at FF in shift mode reads up to" \
	  "window and 0 other misses")
	@for mode in $(CHECK_MODES); do \
	  grep -qE "^u_lane3/core_clk +FF +$$mode .* FAIL$$" $(SELFTEST_SLEW)/clock_pin_slew.txt || \
	    { echo "selftest: no failing row for u_lane3/core_clk at FF in $$mode mode"; exit 1; }; \
	done
