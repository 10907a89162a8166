# Bench runs of release 1.5's patched sources

# ECO_BENCH_SRC names another patched copy of rtl/, tb/ and model/ to run in place of the ECO's own
ECO_BENCH_SRC ?= $(BUILD)/eco/src
ECO_BENCH_DESIGN := designs/ecru_pgv_eco.json
ECO_BENCH_BUILD ?= $(BUILD)/checks/bench_eco
ECO_BENCH_MODELS = $(sort $(wildcard sim/*.v))
ECO_BENCH_VERILATOR := $(ECO_BENCH_BUILD)/verilator/obj/Vecru_pgv_tb
FOUR_STATE_SIM ?= poppy sim --threads 4 --build-threads 4
BENCH_RANDOM_START ?= --two-state=random:{seed} --two-state-module {top}

# The design file with its sources moved to ECO_BENCH_SRC
eco_bench_design = \
	mkdir -p $(ECO_BENCH_BUILD) && \
	sed 's|"build/eco/src/|"$(ECO_BENCH_SRC)/|' $(ECO_BENCH_DESIGN) > $(ECO_BENCH_BUILD)/design.json

eco_bench_runs = $(PYTHON) tests/bench/run_bench.py --design $(ECO_BENCH_BUILD)/design.json $(addprefix --model ,$(ECO_BENCH_MODELS)) \
	--time-limit 300

.PHONY: bench-eco bench-four-state-eco bench-eco-bad-input

# Verilator build of the bench, once for every run. It is compiled without optimization, because the bench's main
# initial block becomes one coroutine of over 300,000 lines of C++, which took the compiler more than half an hour at
# -O1 and at -Os.
$(ECO_BENCH_VERILATOR): $(ECO_BENCH_SRC)/applied $(ECO_BENCH_DESIGN) $(ECO_BENCH_MODELS)
	@$(eco_bench_design)
	@mkdir -p $(dir $@)
	@$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		print("\n".join(sys.argv[2:] + design["files"] + design["bench"]["files"]))' \
		$(ECO_BENCH_BUILD)/design.json $(ECO_BENCH_MODELS) > $(ECO_BENCH_BUILD)/verilator/files.f
	@echo "bench-eco: Verilator build of ecru_pgv_tb from $(ECO_BENCH_SRC), log $(ECO_BENCH_BUILD)/verilator/build.log"
	@verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module ecru_pgv_tb \
		--x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
		-Mdir $(dir $@) -f $(ECO_BENCH_BUILD)/verilator/files.f > $(ECO_BENCH_BUILD)/verilator/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(ECO_BENCH_BUILD)/verilator/build.log; rm -f $@; echo "bench-eco: Verilator build failed"; exit 1; }

# Every run of the ECO's design file in Verilator, one binary for all runs
bench-eco: $(ECO_BENCH_VERILATOR)
	@$(eco_bench_design)
	@$(eco_bench_runs) --simulator "$(ECO_BENCH_VERILATOR)" --random-start "+verilator+rand+reset+2 +verilator+seed+{seed}" \
		--out $(ECO_BENCH_BUILD)/verilator/runs

# Every run of the ECO's design file in poppy
bench-four-state-eco: $(ECO_BENCH_SRC)/applied
	@$(eco_bench_design)
	@$(eco_bench_runs) --simulator "$(FOUR_STATE_SIM) -f {files} --timescale {timescale} --top {bench} --seed {seed}" \
		--random-start "$(BENCH_RANDOM_START)" --out $(ECO_BENCH_BUILD)/four_state

# The privilege run on release 1.4's RTL must fail, and with the privilege checks' own messages. It keeps running past
# the usual 20 errors, because the revision check alone would stop it at the first STATUS polls. ECO_BAD_RTL names
# another folder of RTL to run in its place.
ECO_BAD_RTL ?= rtl
ECO_BAD_RUN := +test=privilege +seed=9 +max_errors=2000
ECO_BAD_LOG := $(ECO_BENCH_BUILD)/bad_input/test=privilege,seed=9,max_errors=2000.log

bench-eco-bad-input: $(ECO_BENCH_SRC)/applied
	@$(eco_bench_design)
	@echo "bench-eco-bad-input: $(ECO_BAD_RUN) on the patched bench and the RTL in $(ECO_BAD_RTL)/, which must fail"
	@rm -f "$(ECO_BAD_LOG)"
	@if $(eco_bench_runs) --simulator "$(FOUR_STATE_SIM) -f {files} --timescale {timescale} --top {bench} --seed {seed}" \
		$(addprefix --replace ,$(sort $(wildcard $(ECO_BAD_RTL)/*.sv))) --run "$(ECO_BAD_RUN)" --out $(ECO_BENCH_BUILD)/bad_input; then \
		echo "bench-eco-bad-input: FAIL, the privilege run passed on the RTL in $(ECO_BAD_RTL)/"; exit 1; fi
	@log="$(ECO_BAD_LOG)"; \
	if ! grep -qx "BENCH FAIL" "$$log"; then echo "bench-eco-bad-input: FAIL, $$log ends without BENCH FAIL"; exit 1; fi; \
	for message in "has revision 0, expected 1" "answered OKAY, expected a refusal" "returned denied 0, expected 1"; do \
		count=$$(grep -c -F "$$message" "$$log"); \
		if [ "$$count" -eq 0 ]; then echo "bench-eco-bad-input: FAIL, no error '$$message' in $$log"; exit 1; fi; \
		echo "bench-eco-bad-input: $$count errors '$$message'"; \
	done; \
	echo "bench-eco-bad-input: pass, the privilege run fails on the RTL in $(ECO_BAD_RTL)/"
