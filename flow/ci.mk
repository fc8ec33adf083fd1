# CONTINUOUS INTEGRATION
# The README's test command. Each sign-off run has its own out folder, since a run empties it.
CI := $(BUILD)/ci

.PHONY: ci ci-model ci-function ci-lane-early ci-top-early

ci: ci-model ci-function ci-eco-function ci-g1125-function ci-flow ci-top-early

ci-model:
	python3 model/test_model.py
	python3 model/gen_vectors.py --check

# Bench on the RTL at both levels, each with its coverage and mutants
ci-function:
	signoff run signoff/kauai_dpd.toml --only lock,design,bench,coverage,mutants --out $(CI)/kauai_dpd_function
	signoff run signoff/dpd_lane.toml --only lock,design,bench,coverage,mutants --out $(CI)/dpd_lane_function

# The top's early checks need the lane's views, which CI writes from the placed lane.
ci-top-early:
	$(MAKE) ABSTRACT_SOURCE=3_place $(BUILD)/dpd_lane/dpd_lane.lef $(BUILD)/kauai_dpd/1_synth.v
	signoff run signoff/kauai_dpd.toml --early $(BUILD)/kauai_dpd/1_synth.v --out $(CI)/kauai_dpd_early
