# GATE-LEVEL SIMULATION
GATESIM         := $(BUILD)/gatesim
GATESIM_PYTHON  := $(or $(PYTHON),python3)
GATESIM_TIMEOUT := 1800
GATESIM_CELLS   := $(GATESIM)/cells.v
GATESIM_MACROS  := $(sort $(wildcard rtl/macros/*.sv))

lane_netlist := $(BUILD)/dpd_lane/6_final.v
top_netlist  := $(BUILD)/kauai_dpd/6_final.v
lane_chains  := $(BUILD)/dpd_lane/reports/scan_chains.txt
top_chains   := $(BUILD)/kauai_dpd/reports/scan_chains.txt

# Lane k's chains sit on the top's scan ports 4k to 4k+3.
top_chain_list := $(foreach offset,0 4 8 12,$(lane_chains):$(offset)) $(top_chains)

# The simulations read the routed views as they stand and never build them, and every target
# runs again on each call.
.PHONY: gatesim gatesim-selftest dpd_lane-scan-sim kauai_dpd-scan-sim kauai_dpd-xprop

gatesim: dpd_lane-scan-sim kauai_dpd-scan-sim kauai_dpd-xprop

# CELL MODELS
$(GATESIM_CELLS): tb/gate/cell_models.py flow/asap7.mk
	@mkdir -p $(@D)
	$(GATESIM_PYTHON) tb/gate/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@ $(CELL_LEF)

# SCAN FLUSH
# $(1) level, $(2) netlists, $(3) chain reports, $(4) work folder, $(5) summary
scan_flush = $(GATESIM_PYTHON) tb/gate/scan_flush.py --level $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
  --model $(GATESIM_CELLS) $(foreach model,$(GATESIM_MACROS),--model $(model)) --timeout $(GATESIM_TIMEOUT) \
  --work $(4) --summary $(5) $(3)

dpd_lane-scan-sim: $(GATESIM_CELLS)
	@mkdir -p $(BUILD)/dpd_lane/reports
	$(call scan_flush,dpd_lane,$(lane_netlist),$(lane_chains),$(GATESIM)/dpd_lane,$(BUILD)/dpd_lane/reports/scan_flush.txt)

kauai_dpd-scan-sim: $(GATESIM_CELLS)
	@mkdir -p $(BUILD)/kauai_dpd/reports
	$(call scan_flush,kauai_dpd,$(top_netlist) $(lane_netlist),$(top_chain_list),$(GATESIM)/kauai_dpd,$(BUILD)/kauai_dpd/reports/scan_flush.txt)

# FOUR-STATE RESET CHECK
# $(1) top netlist, $(2) work folder, $(3) summary. The bench writes the summary only at its
# end, so a run that stops early leaves none.
define xprop
	@mkdir -p $(2) $(dir $(3))
	@rm -f $(3)
	iverilog -g2012 -s xprop_tb -o $(2)/xprop.vvp tb/gate/xprop_tb.sv $(1) $(lane_netlist) $(GATESIM_MACROS) \
	  $(GATESIM_CELLS) > $(2)/compile.log 2>&1 || { tail -20 $(2)/compile.log; exit 1; }
	timeout $(GATESIM_TIMEOUT) vvp -n $(2)/xprop.vvp +summary=$(3) > $(2)/simulation.log 2>&1 || \
	  { tail -20 $(2)/simulation.log; exit 1; }
	@cat $(3)
endef

kauai_dpd-xprop: $(GATESIM_CELLS)
	$(call xprop,$(top_netlist),$(GATESIM)/xprop,$(BUILD)/kauai_dpd/reports/xprop.txt)
	@grep -qx "result PASS" $(BUILD)/kauai_dpd/reports/xprop.txt

# SELF-TESTS
# Each runs a check on a broken netlist copy and passes only when the check fails there for
# that reason: a chain with one SI tied low, a chain that skips one flop, a flop on chain 0
# whose SE is tied low and so takes its unknown D pin, and an APB reset synchronizer whose
# first stage has no D.
GATESIM_SELFTEST := $(GATESIM)/selftest

gatesim-selftest: $(GATESIM_CELLS)
	@mkdir -p $(GATESIM_SELFTEST)
	$(GATESIM_PYTHON) tb/gate/netlist_edit.py $(lane_netlist) $(GATESIM_SELFTEST)/tied.v \
	  --chain $(lane_chains) 'scan_in[1]' 300 --tie 0
	! $(call scan_flush,dpd_lane,$(GATESIM_SELFTEST)/tied.v,$(lane_chains),$(GATESIM_SELFTEST)/tied,$(GATESIM_SELFTEST)/tied.txt)
	grep -Eq '^ +1 .* FAIL$$' $(GATESIM_SELFTEST)/tied.txt
	$(GATESIM_PYTHON) tb/gate/netlist_edit.py $(lane_netlist) $(GATESIM_SELFTEST)/skipped.v \
	  --chain $(lane_chains) 'scan_in[2]' 300 --skip
	! $(call scan_flush,dpd_lane,$(GATESIM_SELFTEST)/skipped.v,$(lane_chains),$(GATESIM_SELFTEST)/skipped,$(GATESIM_SELFTEST)/skipped.txt)
	grep -Eq '^ +2 .* FAIL$$' $(GATESIM_SELFTEST)/skipped.txt
	$(GATESIM_PYTHON) tb/gate/netlist_edit.py $(lane_netlist) $(GATESIM_SELFTEST)/se_low.v \
	  --instance '*u_fifo.u_write_gray_sync.stage1?2?*' --pin SE --tie 0
	! $(call scan_flush,dpd_lane,$(GATESIM_SELFTEST)/se_low.v,$(lane_chains),$(GATESIM_SELFTEST)/se_low,$(GATESIM_SELFTEST)/se_low.txt)
	grep -Eq '^ +0 .* [1-9][0-9]* +[0-9]+/[0-9]+ +FAIL$$' $(GATESIM_SELFTEST)/se_low.txt
	$(GATESIM_PYTHON) tb/gate/netlist_edit.py $(top_netlist) $(GATESIM_SELFTEST)/reset_open.v \
	  --instance '*u_apb_rst_sync.stage1*' --pin D --tie open
	$(call xprop,$(GATESIM_SELFTEST)/reset_open.v,$(GATESIM_SELFTEST)/reset_open,$(GATESIM_SELFTEST)/reset_open.txt)
	grep -Eq '^apb_pready +1 +[0-9]+ +[1-9][0-9]* +FAIL$$' $(GATESIM_SELFTEST)/reset_open.txt
	grep -qx "result FAIL" $(GATESIM_SELFTEST)/reset_open.txt
	@echo "gatesim-selftest: each check failed on its broken netlist"
