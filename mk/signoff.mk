SIGNOFF_OUT := $(BUILD)/signoff
OWN_OUT := $(SIGNOFF_OUT)/own
CLOCK_TREE_CORNERS := SS FF

.PHONY: signoff signoff-own signoff-cases

# SIGN-OFF
# The top is built to GDS while the slice is routed, finished and signed off: one make with two
# jobs, so that no stage is built twice. The top's run reads the slice's report, and the own checks,
# the clock slew of both levels among them, run beside it. Every run and check goes ahead when one
# before it fails, so that a single pass shows everything, and the target fails at the end.
.PHONY: clock-slew
clock-slew: $(BUILD)/ite_slice/reports/clock_slew.pass $(BUILD)/ite_top/reports/clock_slew.pass

signoff:
	status=0; \
	$(MAKE) -k -j2 signoff-slice $(BUILD)/ite_top/final.gds || status=1; \
	$(MAKE) -k -j2 signoff-top own-sim-checks clock-slew || status=1; \
	$(MAKE) signoff-own || status=1; \
	exit $$status

# OWN CHECKS
# What sign-off does not judge: utilization, outline, channels, pins and their pin files, SLVT
# share, the withdrawn macro, the clock tree across both levels and the static drop of both levels
# together.
clock_tree = $(call late_backend_env,$(1)) $(PYTHON) scripts/clock_tree.py $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef \
	--design $(1) --config flow/$(1).cfg.tcl --sdc $(SDC_$(1)) --corners $(CLOCK_TREE_CORNERS) --openroad $(OPENROAD) \
	--threads $(BACKEND_THREADS) --report $(OWN_OUT)/clock_tree_$(1).txt

signoff-own:
	mkdir -p $(OWN_OUT)
	status=0; \
	for level in ite_slice ite_top; do \
		$(OPENROAD_PYTHON) scripts/check_layout.py $(BUILD)/$$level/final.odb --netlist $(BUILD)/$$level/1_synth.v \
			2>&1 | tee $(OWN_OUT)/layout_$$level.log || status=1; \
		$(OPENROAD_PYTHON) scripts/check_floorplan.py $(BUILD)/$$level/final.odb --pins pins/$$level.pins --only pin_file \
			2>&1 | tee $(OWN_OUT)/pin_file_$$level.log || status=1; \
	done; \
	$(call clock_tree,ite_slice) 2>&1 | tee $(OWN_OUT)/clock_tree_ite_slice.log || status=1; \
	$(call clock_tree,ite_top) --block-report $(OWN_OUT)/clock_tree_ite_slice.txt \
		2>&1 | tee $(OWN_OUT)/clock_tree_ite_top.log || status=1; \
	$(PYTHON) scripts/check_ir.py $(SIGNOFF_OUT)/ite_slice/report.json $(SIGNOFF_OUT)/ite_top/report.json \
		2>&1 | tee $(OWN_OUT)/ir.log || status=1; \
	exit $$status

# OWN CHECKS ON SMALL CASES
# Each check passes on a good case and fails on a bad one, and a check without its input fails.
signoff-cases: $(PLATFORM)/done
	$(OPENROAD_PYTHON) tests/cases/layout/make_cases.py --platform $(PLATFORM) --out $(BUILD)/check_cases
	$(PYTHON) tests/cases/layout/run_cases.py --built $(BUILD)/check_cases --openroad-python "$(OPENROAD_PYTHON)" \
		--out $(BUILD)/check_cases
	! $(PYTHON) scripts/check_lef_cover.py tests/cases/lef/open_m3.lef --macro ite_slice --layers $(SLICE_LAYERS)
	$(PYTHON) scripts/check_lef_cover.py tests/cases/lef/covered.lef --macro ite_slice --layers $(SLICE_LAYERS)

# POWER SOURCES
# Rewrites the top's bump list in its sign-off configuration from the power grid as built.
.PHONY: power-sources
power-sources: $(BUILD)/ite_top/3_pdn.odb
	$(OPENROAD_PYTHON) scripts/power_sources.py $< signoff/ite_top.toml
