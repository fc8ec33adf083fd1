# SIGN-OFF
# Both levels to GDS, the lane's sign-off run before the top's, then the project's own checks,
# then the ECO's top of release 1.1 with its sign-off run and the own checks on it (flow/negate.mk),
# then the 1125 MHz grade with its sign-off runs and own checks (flow/g1125.mk).
# Every step runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff signoff-dpd_lane signoff-kauai_dpd power-sources

OWN_CHECKS := checks gatesim checks-selftest gatesim-selftest

# After a change that moves the main figures, SIGNOFF_FLAGS=--record renews runs/signoff.csv,
# which is then committed.
SIGNOFF_FLAGS :=

signoff-dpd_lane: $(BUILD)/dpd_lane/6_final.gds $(BUILD)/dpd_lane/dpd_lane.lef
	signoff run signoff/dpd_lane.toml $(SIGNOFF_FLAGS)

signoff-kauai_dpd: views power-sources
	signoff run signoff/kauai_dpd.toml $(SIGNOFF_FLAGS)

# The top's bump positions are committed beside its configuration, and must match the grid.
power-sources: $(BUILD)/kauai_dpd/2_floorplan.odb
	cmp $(BUILD)/kauai_dpd/power_sources.toml signoff/kauai_dpd.power.toml || \
	  { echo "bump positions changed: copy $(BUILD)/kauai_dpd/power_sources.toml to signoff/kauai_dpd.power.toml"; exit 1; }

# The released design and the grade share no build folder, so they run side by side.
.PHONY: signoff-released signoff-g1125
signoff:
	$(MAKE) -k -j2 signoff-released signoff-g1125

signoff-released:
	$(MAKE) -k -j1 signoff-dpd_lane signoff-kauai_dpd $(OWN_CHECKS) $(ECO_SIGNOFF) $(G1125_SELFTESTS)

signoff-g1125:
	$(MAKE) -k -j1 $(G1125_SIGNOFF)
