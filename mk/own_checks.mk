CHECKS := $(BUILD)/checks
# The checks run with a raised OOM score, so that they, and not the flow beside them, are ended if
# memory runs out.
CHECK_RUN := choom -n 900 --
CHECK_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 4 -exit
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: own-sim-checks own-sim-checks-bad flat-timing flat-timing-bad scan-shift scan-shift-slice scan-shift-top \
	scan-shift-bad xprop xprop-bad

own-sim-checks: flat-timing scan-shift xprop

# Each bad input must fail its check, so these targets pass only when the check fails.
own-sim-checks-bad: flat-timing-bad scan-shift-bad xprop-bad

# FLAT TIMING
# Both levels at once, one session for each corner and mode, one after another. A session took
# 6.4 GB on the routed slice, and 22 GB with an unbuffered top clock net.
FLAT_TOP ?= $(BUILD)/ite_top/final.odb
FLAT_SLICE ?= $(BUILD)/ite_slice/final.odb
FLAT_TOP_SPEF ?= $(BUILD)/ite_top/final.spef
FLAT_SLICE_SPEF ?= $(BUILD)/ite_slice/final.spef
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_SECONDS ?= 3600
FLAT_STA := $(CHECK_RUN) sta -threads 4 -no_init -no_splash -exit

flat-timing: $(PLATFORM)/done
	$(PYTHON) scripts/flat_timing.py --top $(FLAT_TOP) --slice $(FLAT_SLICE) \
		$(if $(FLAT_TOP_SPEF),--top-spef $(FLAT_TOP_SPEF)) --slice-spef $(FLAT_SLICE_SPEF) --sdc $(SDC_ite_top) \
		--corners $(FLAT_CORNERS) --modes $(FLAT_MODES) --platform $(PLATFORM) --sta '$(FLAT_STA)' \
		--openroad '$(CHECK_OPENROAD)' --seconds $(FLAT_SECONDS) --out $(CHECKS)/flat_timing

# A small ite_top whose paths fail setup at every level, made by a script, and a stand-in timer
# whose session log holds a line that the check cannot read
FLAT_SMALL := $(CHECKS)/flat_timing_bad
flat-timing-bad: $(PLATFORM)/done
	$(PYTHON) tests/cases/flat_timing_small.py $(FLAT_SMALL)
	if $(MAKE) --no-print-directory flat-timing CHECKS=$(FLAT_SMALL) FLAT_TOP=$(FLAT_SMALL)/ite_top.v \
		FLAT_SLICE=$(FLAT_SMALL)/ite_slice.v FLAT_TOP_SPEF=$(FLAT_SMALL)/ite_top.spef \
		FLAT_SLICE_SPEF=$(FLAT_SMALL)/ite_slice.spef SDC_ite_top=tests/cases/flat_timing_small.sdc; then \
		echo "flat-timing-bad: the check passed a bad input"; exit 1; \
	else \
		echo "flat-timing-bad: the check failed, as it must"; \
	fi
	if $(PYTHON) scripts/flat_timing.py --top $(FLAT_SMALL)/ite_top.v --slice $(FLAT_SMALL)/ite_slice.v \
		--top-spef $(FLAT_SMALL)/ite_top.spef --slice-spef $(FLAT_SMALL)/ite_slice.spef \
		--sdc tests/cases/flat_timing_small.sdc --corners FF --modes func --platform $(PLATFORM) \
		--sta '$(PYTHON) tests/cases/flat_timing_unparsed.py' --out $(FLAT_SMALL)/unparsed > $(FLAT_SMALL)/unparsed.log; then \
		echo "flat-timing-bad: the check passed an unparsed line"; exit 1; \
	elif ! grep -q "unparsed line" $(FLAT_SMALL)/unparsed.log; then \
		echo "flat-timing-bad: the check failed, but not on the unparsed line"; exit 1; \
	else \
		echo "flat-timing-bad: the check failed on an unparsed line, as it must"; \
	fi

# SCAN SHIFT
# The slice alone, and the top with the slice's netlist in each of its four instances
SCAN_SLICE ?= $(BUILD)/ite_slice/final.odb
SCAN_TOP ?= $(BUILD)/ite_top/final.odb
SCAN_TOP_BLOCK ?= $(SCAN_SLICE)
SCAN_SECONDS ?= 3600
SLICE_SIM_MODELS := sim/ICGx1_ASAP7_75t_R.sv sim/fakeram_256x64.sv sim/fakeram7_64x28.sv
TOP_SIM_MODELS := $(SLICE_SIM_MODELS) sim/fakeram7_64x256.sv sim/fakeram7_256x32.sv
scan_shift = $(CHECK_RUN) $(PYTHON) scripts/scan_shift.py --kit $(KIT) --openroad '$(CHECK_OPENROAD)' --seconds $(SCAN_SECONDS) $(1)
scan_slice = $(call scan_shift,--design $(1) --top ite_slice --chains 8 --clocks clk \
	--models $(SLICE_SIM_MODELS) --out $(2))

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(call scan_slice,$(SCAN_SLICE),$(CHECKS)/scan/ite_slice)

scan-shift-top:
	$(call scan_shift,--design $(SCAN_TOP) --block $(SCAN_TOP_BLOCK) --top ite_top --chains 38 \
		--clocks clk mesh_clk --models $(TOP_SIM_MODELS) --out $(CHECKS)/scan/ite_top)

# The slice with one scan flop's enable tied low
scan-shift-bad:
	mkdir -p $(CHECKS)/scan_bad
	$(CHECK_OPENROAD) scripts/write_netlist.tcl
	$(PYTHON) tests/cases/scan_cut_enable.py $(CHECKS)/scan_bad/ite_slice.v $(CHECKS)/scan_bad/ite_slice_cut.v
	if $(call scan_slice,$(CHECKS)/scan_bad/ite_slice_cut.v,$(CHECKS)/scan_bad); then \
		echo "scan-shift-bad: the check passed a bad input"; exit 1; \
	else \
		echo "scan-shift-bad: the check failed, as it must"; \
	fi
scan-shift-bad: export ODB = $(SCAN_SLICE)
scan-shift-bad: export NETLIST = $(CHECKS)/scan_bad/ite_slice.v

# X PROPAGATION
# Every flop and SRAM word starts unknown. The RTL is compiled as it stands.
XPROP_RTL ?= rtl
XPROP_SECONDS ?= 600
xprop_run = mkdir -p $(1) && \
	$(CHECK_RUN) timeout $(XPROP_SECONDS) iverilog -g2012 -o $(1)/xprop.vvp -s ite_xprop_tb $(2)/*.sv sim/*.sv \
		tb/ite_xprop_tb.sv > $(1)/compile.log 2>&1 || { grep -m 10 -E 'error|syntax' $(1)/compile.log; tail -1 $(1)/compile.log; exit 1; }; \
	$(CHECK_RUN) timeout $(XPROP_SECONDS) vvp -n $(1)/xprop.vvp > $(1)/simulation.log 2>&1; status=$$?; \
	grep -v '^VCD' $(1)/simulation.log | tail -25; \
	[ $$status -eq 0 ] && [ "$$(grep -E '^XPROP (PASS|FAIL)' $(1)/simulation.log | tail -1)" = "XPROP PASS" ]

xprop:
	$(call xprop_run,$(CHECKS)/xprop,$(XPROP_RTL))

# The RTL with the reset of the alarm register taken out
xprop-bad:
	$(PYTHON) tests/cases/xprop_unreset.py $(XPROP_RTL) $(CHECKS)/xprop_bad/rtl
	if ( $(call xprop_run,$(CHECKS)/xprop_bad,$(CHECKS)/xprop_bad/rtl) ); then \
		echo "xprop-bad: the check passed a bad input"; exit 1; \
	else \
		echo "xprop-bad: the check failed, as it must"; \
	fi
