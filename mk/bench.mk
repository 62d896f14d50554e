BENCH_BUILD := build/bench
BENCH_TOP := ite_top_tb
BENCH_SOURCES := tb/ite_bench_pkg.sv tb/ite_slice_alone.sv tb/ite_top_tb.sv
BENCH_DESIGN := $(wildcard rtl/*.sv) $(wildcard sim/*.sv)
BENCH_VECTORS := $(addprefix tests/cases/bench_,gf_mul.txt horner.txt pad.txt hash_key.txt init.txt counters.txt)
BENCH_PERIOD_NS := 1.111
BENCH_JOBS ?= 4
DEPTH_BUILD := build/bench_depth

# One entry per run, plusargs joined by commas
BENCH_RUNS := \
	test=workload \
	test=latency \
	test=reset,seed=3 \
	test=reset,seed=5,verilator+rand+reset+2,verilator+seed+5 \
	test=evict \
	test=overflow \
	test=alarm \
	test=config \
	test=random,seed=1 \
	test=random,seed=2 \
	test=random,seed=3 \
	test=random,seed=4

.PHONY: bench bench-depths bench-vectors

bench: $(BENCH_BUILD)/obj/V$(BENCH_TOP) $(BENCH_VECTORS)
	@status=0; \
	for run in $(BENCH_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
		$(BENCH_BUILD)/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			> $(BENCH_BUILD)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -n 1); \
		echo "$$run: $$last"; \
		[ "$$last" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

$(BENCH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) $(BENCH_DESIGN)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
		--Mdir $(BENCH_BUILD)/obj -o V$(BENCH_TOP) $(BENCH_SOURCES) $(BENCH_DESIGN)

# CROSSBAR QUEUE DEPTHS
# The same runs with a monitor bound into every answer and RETRY queue. The monitor reaches inside
# the design, so it stays out of the bench that signoff runs.
bench-depths: $(DEPTH_BUILD)/obj/V$(BENCH_TOP) $(BENCH_VECTORS)
	@for run in $(BENCH_RUNS); do \
		plusargs="+$$(echo $$run | sed 's/,/ +/g')"; \
		$(DEPTH_BUILD)/obj/V$(BENCH_TOP) $$plusargs +period_ns=$(BENCH_PERIOD_NS) \
			> $(DEPTH_BUILD)/$$run.log 2>&1; \
		echo "$$run: $$(grep -v '^- ' $(DEPTH_BUILD)/$$run.log | grep -v '^DEPTH' | tail -n 1)"; \
		grep '^DEPTH' $(DEPTH_BUILD)/$$run.log | sed 's/ite_top_tb.dut.u_crossbar.//; s/.u_queue.u_depth//'; \
	done

$(DEPTH_BUILD)/obj/V$(BENCH_TOP): $(BENCH_SOURCES) tb/ite_answer_depth.sv $(BENCH_DESIGN)
	mkdir -p $(DEPTH_BUILD)
	verilator --binary --timing -Wno-fatal -j $(BENCH_JOBS) --top-module $(BENCH_TOP) \
		--Mdir $(DEPTH_BUILD)/obj -o V$(BENCH_TOP) $(BENCH_SOURCES) tb/ite_answer_depth.sv $(BENCH_DESIGN)

bench-vectors:
	python3 tests/cases/gen_bench_vectors.py
