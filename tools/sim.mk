# Simulator commands for the testbench

# BENCH_DESIGN names another design description, such as
# design_compact_repaired.json for release 2.5's patched copy
BENCH_DESIGN ?= design.json
BENCH_DIR := build/tb$(if $(filter-out design.json,$(BENCH_DESIGN)),/$(basename $(BENCH_DESIGN)))
BENCH_TOP := sirente_bpu_tb
BENCH_SEED ?= 1
BENCH_JSON := python3 -c 'import json, sys; bench = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'
BENCH_RUNS := $(shell $(BENCH_JSON) '" ".join(run.split("=")[1].split()[0] for run in bench["bench"]["plusargs"])')
BENCH_FILES := $(wildcard macros/*.v) tb/cells/icg_model.v $(shell $(BENCH_JSON) '" ".join(bench["files"] + bench["bench"]["files"])')
BENCH_PASSED = test "$$(tail -n 1 $(1))" = "BENCH PASS"
POPPY_BENCH = poppy sim -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED)
VERILATOR_BENCH := $(BENCH_DIR)/verilator/bench

.PHONY: bench bench-verilator bench-depth24

$(BENCH_DIR)/files.f: $(BENCH_DESIGN) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $@

# Every run in the simulator, each ending in BENCH PASS
bench: $(BENCH_DIR)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench runs failed:$$failed"; exit 1; fi; \
	echo "bench: all runs passed"

# One run, such as make bench-workload
bench-%: $(BENCH_DIR)/files.f
	@echo "bench run $*"
	$(POPPY_BENCH) +test=$* 2>&1 | tee $(BENCH_DIR)/$*.log
	@$(call BENCH_PASSED,$(BENCH_DIR)/$*.log)

# The full-queue run at the smallest accepted depth
bench-depth24: $(BENCH_DIR)/files.f
	@echo "bench run ftq_full_redirect at FTQ_DEPTH 24"
	$(POPPY_BENCH) tb/ftq_depth_24.v --top ftq_depth_24 +test=ftq_full_redirect +ftq_depth=24 2>&1 | tee $(BENCH_DIR)/depth24.log
	@$(call BENCH_PASSED,$(BENCH_DIR)/depth24.log)

# The same runs in Verilator, as sign-off builds them
$(VERILATOR_BENCH): $(BENCH_DIR)/files.f
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o bench -f $< -j 4 \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

bench-verilator: $(VERILATOR_BENCH)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  echo "bench run $$run (Verilator)"; \
	  $(VERILATOR_BENCH) +test=$$run +period_ns=1.176 > $(BENCH_DIR)/verilator_$$run.log 2>&1; \
	  grep -E "^(FIGURE|BENCH)" $(BENCH_DIR)/verilator_$$run.log; \
	  grep -q "^BENCH PASS" $(BENCH_DIR)/verilator_$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/verilator_$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "Verilator runs failed:$$failed"; exit 1; fi; \
	echo "bench-verilator: all runs passed"
