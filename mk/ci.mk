CI_OUT := $(BUILD)/ci
CI_JOBS ?= 4
CI_PLACED ?= $(BUILD)/ite_slice/4_place.odb
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-early ci-floorplan ci-mutants

# Each step runs only after the one before it has passed.
ci:
	$(MAKE) ci-function
	$(MAKE) ci-place
	$(MAKE) ci-early
	$(MAKE) ci-floorplan

# DESIGN, BENCH AND COVERAGE
ci-function:
	$(SIGNOFF) run signoff/ite_slice.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/ite_slice
	$(SIGNOFF) run signoff/ite_top.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out $(CI_OUT)/ite_top

# MUTANTS
# Kept out of ci for now. A mutant only counts when every run passes without it, and
# test=overflow still fails.
ci-mutants:
	$(SIGNOFF) run signoff/ite_slice.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/ite_slice_mutants
	$(SIGNOFF) run signoff/ite_top.toml --only mutants -j $(CI_JOBS) --out $(CI_OUT)/ite_top_mutants

# EARLY SIGN-OFF
# The slice is judged on its legalized placement and the top on its netlist, since CI places only
# the slice. A run empties its folder, so each has its own.
ci-early: $(CI_PLACED) $(BUILD)/ite_top/1_synth.v
	$(SIGNOFF) run signoff/ite_slice.toml --early $(CI_PLACED) -j $(CI_JOBS) --out $(CI_OUT)/ite_slice_early
	$(SIGNOFF) run signoff/ite_top.toml --early $(BUILD)/ite_top/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/ite_top_early

# FLOORPLAN AND SCAN
ci-floorplan: $(CI_PLACED)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CI_PLACED) \
		--slice-settings flow/ite_slice.cfg.tcl --top-settings flow/ite_top.cfg.tcl
