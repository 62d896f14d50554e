CI_OUT := $(BUILD)/ci
CI_JOBS ?= 4
CI_PLACED ?= $(BUILD)/ite_slice/4_place.odb
SIGNOFF ?= signoff

.PHONY: ci ci-function ci-early ci-floorplan

# Each step runs only after the one before it has passed.
ci:
	$(MAKE) ci-function
	$(MAKE) ci-place
	$(MAKE) ci-early
	$(MAKE) ci-floorplan

# DESIGN, BENCH, COVERAGE AND MUTANTS
# The two levels run side by side, and the step fails if either does.
ci-function:
	mkdir -p $(CI_OUT)
	$(SIGNOFF) run signoff/ite_slice.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_OUT)/ite_slice > $(CI_OUT)/ite_slice.log 2>&1 & slice=$$!; \
	$(SIGNOFF) run signoff/ite_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
		--out $(CI_OUT)/ite_top > $(CI_OUT)/ite_top.log 2>&1 & top=$$!; \
	wait $$slice; slice_status=$$?; wait $$top; top_status=$$?; \
	cat $(CI_OUT)/ite_slice.log $(CI_OUT)/ite_top.log; \
	test $$slice_status -eq 0 -a $$top_status -eq 0

# EARLY SIGN-OFF
# The slice is judged on its legalized placement and the top on its netlist, since CI places only
# the slice. A run empties its folder, so each has its own.
ci-early: $(CI_PLACED) $(BUILD)/ite_top/1_synth.v
	$(SIGNOFF) run signoff/ite_slice.toml --early $(CI_PLACED) -j $(CI_JOBS) --out $(CI_OUT)/ite_slice_early
	$(SIGNOFF) run signoff/ite_top.toml --early $(BUILD)/ite_top/1_synth.v -j $(CI_JOBS) --out $(CI_OUT)/ite_top_early

# FLOORPLAN AND SCAN
ci-floorplan: $(CI_PLACED)
	$(OPENROAD_PYTHON) scripts/check_floorplan.py $(CI_PLACED) \
		--slice-settings flow/ite_slice.cfg.tcl --top-settings flow/ite_top.cfg.tcl --pins pins/ite_slice.pins
