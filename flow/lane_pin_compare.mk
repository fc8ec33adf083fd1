# INPUTS
# A build folder, the top's and the lane's folders in it, and each level's SDC with MODE in its name
LANE_PIN_BUILD    := $(BUILD)
LANE_PIN_TOP      := kauai_dpd
LANE_PIN_LANE     := dpd_lane
LANE_PIN_LANE_LIB := $(LANE_PIN_BUILD)/$(LANE_PIN_LANE)/dpd_lane_CORNER.lib
LANE_PIN_TOP_SDC  := constraints/kauai_dpd_MODE.sdc
LANE_PIN_LANE_SDC := constraints/dpd_lane_MODE.sdc

# The largest amount by which the top's run may read a pin's slack above flat timing
LANE_PIN_TOLERANCE_PS := 1.0

LANE_PINS := $(BUILD)/lane_pins

# SESSIONS
lane_pin_top  = $(LANE_PIN_BUILD)/$(LANE_PIN_TOP)/6_final
lane_pin_lane = $(LANE_PIN_BUILD)/$(LANE_PIN_LANE)/6_final
lane_pin_sdc  = $(subst MODE,$(2),$(1))
lane_pin_checks = CHECK_CHECKS='$(if $(filter $(1),$(CHECK_SETUP_CORNERS)),setup) hold'

# $(1) mode, $(2) corner
lane_pin_flat_env = $(call sta_env,kauai_dpd,$(1),$(2),$(lane_pin_top).v $(lane_pin_lane).v,$(lane_pin_top)_$(2).spef) \
  CHECK_SDC=$(call lane_pin_sdc,$(LANE_PIN_TOP_SDC),$(1)) CHECK_BLOCK=dpd_lane \
  CHECK_BLOCK_SPEF=$(lane_pin_lane)_$(2).spef CHECK_BLOCK_SDC=$(call lane_pin_sdc,$(LANE_PIN_LANE_SDC),$(1)) \
  LANE_PIN_KIND=flat LANE_PIN_BLOCK=dpd_lane $(call lane_pin_checks,$(2))
lane_pin_view_env = $(call sta_env,kauai_dpd,$(1),$(2),$(lane_pin_top).v,$(lane_pin_top)_$(2).spef) \
  CHECK_LIBS='$(LIBS_$(2)) $(MACRO_LIB) $(subst CORNER,$(2),$(LANE_PIN_LANE_LIB))' \
  CHECK_SDC=$(call lane_pin_sdc,$(LANE_PIN_TOP_SDC),$(1)) LANE_PIN_KIND=view LANE_PIN_BLOCK=dpd_lane \
  LANE_PIN_MACROS='$(MACRO_NAMES) dpd_lane' $(call lane_pin_checks,$(2))

lane_pin_script := flow/checks/load_design.tcl flow/checks/lane_pin_slack.tcl
lane_pin_flat_inputs = $(lane_pin_top).v $(lane_pin_top)_$(2).spef $(lane_pin_lane).v $(lane_pin_lane)_$(2).spef \
  $(call lane_pin_sdc,$(LANE_PIN_TOP_SDC) $(LANE_PIN_LANE_SDC),$(1)) $(lane_pin_script)
lane_pin_view_inputs = $(lane_pin_top).v $(lane_pin_top)_$(2).spef $(subst CORNER,$(2),$(LANE_PIN_LANE_LIB)) \
  $(call lane_pin_sdc,$(LANE_PIN_TOP_SDC),$(1)) $(lane_pin_script)

# A session runs again only when one of its inputs changes. $(1) kind, $(2) mode, $(3) corner
define lane_pin_session
$(LANE_PINS)/$(1)_$(2)_$(3).txt: $$(call lane_pin_$(1)_inputs,$(2),$(3))
	$$(call check_sta,$$(call lane_pin_$(1)_env,$(2),$(3)),flow/checks/lane_pin_slack.tcl,$(LANE_PINS)/$(1)_$(2)_$(3).log)
endef

$(foreach kind,flat view,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(eval $(call lane_pin_session,$(kind),$(mode),$(corner))))))

lane_pin_sessions := $(foreach kind,flat view,$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),\
  $(LANE_PINS)/$(kind)_$(mode)_$(corner).txt)))

# REPORTS
# All twelve sessions, or both kinds of one mode and corner (lane-pin-compare-shift_FF). The rules
# take their settings from the Makefile: make -f Makefile -f flow/lane_pin_compare.mk lane-pin-compare
.PHONY: lane-pin-compare lane-pin-slack-test

lane-pin-compare: $(lane_pin_sessions)
	$(CHECK_PYTHON) flow/checks/lane_pin_compare.py --tolerance-ps $(LANE_PIN_TOLERANCE_PS) \
	  --report $(LANE_PINS)/lane_pins.txt $^

lane-pin-compare-%: $(LANE_PINS)/flat_%.txt $(LANE_PINS)/view_%.txt
	$(CHECK_PYTHON) flow/checks/lane_pin_compare.py --tolerance-ps $(LANE_PIN_TOLERANCE_PS) \
	  --report $(LANE_PINS)/lane_pins_$*.txt $^

# PATH SEARCH CROSS-CHECK
# On a lane input, an output into the top's logic and an output to a port, the figure of each
# kind of session must equal a search through the lane pin as named, within the 0.01 ps of the
# written figures. The worst slack property of the pin's leaves is printed beside them.
LANE_PIN_TEST_PINS   := u_lane3/sym_in[3] u_lane1/cap_window[0] u_lane0/dac_code[5]
LANE_PIN_TEST        := $(LANE_PINS)/test
lane_pin_test_checks := $(words $(LANE_PIN_TEST_PINS) $(LANE_PIN_TEST_PINS)) # setup and hold at SS

$(LANE_PIN_TEST)/%_func_SS.txt: FORCE
	$(call check_sta,$(call lane_pin_$*_env,func,SS) LANE_PIN_THROUGH='$(LANE_PIN_TEST_PINS)',\
	  flow/checks/lane_pin_slack.tcl,$(LANE_PIN_TEST)/$*_func_SS.log)

lane-pin-slack-test: $(LANE_PIN_TEST)/flat_func_SS.txt $(LANE_PIN_TEST)/view_func_SS.txt
	@for session in $^; do \
	  awk -v expected=$(lane_pin_test_checks) -v file=$$session ' \
	    $$1 == "through" { count++; \
	      agree = ($$4 == $$5) || ($$4 != "unconstrained" && $$5 != "unconstrained" && ($$4 - $$5) ^ 2 <= 0.0001); \
	      print (agree ? "agree   " : "DISAGREE"), file, $$2, $$3, $$4, $$5, "property " $$6; if (!agree) failed = 1 } \
	    END { if (count != expected) { print file ": " count + 0 " of " expected " pin checks"; failed = 1 } exit failed }' \
	    $$session || exit 1; \
	done
	@echo "lane-pin-slack-test: every figure equals the search through its lane pin"
