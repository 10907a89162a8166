# Simulator command lines of the checks

BUILD ?= build
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

FOUR_STATE_SIM ?= poppy sim --threads 4 --build-threads 4
CHECKS_BUILD := $(BUILD)/checks
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS = $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*.v)) $(KIT_CELL_DIR)/empty.v

.PHONY: unit xcheck scan-shift scan-shift-pgv_port scan-shift-ecru_pgv

# Unit tests, each in Verilator and in poppy
unit:
	@SIMULATOR="$(FOUR_STATE_SIM)" bash scripts/unit_tests.sh

# Reset check of the block in poppy; XCHECK_RTL names copies of RTL files to run in place of the originals, and
# XCHECK_DESIGN another design file, such as release 1.3's patched one
XCHECK_RTL ?=
XCHECK_DESIGN ?= design.json
XCHECK_TOP_RTL ?= rtl/ecru_pgv.sv
XCHECK_BUILD ?= $(CHECKS_BUILD)/xcheck$(if $(XCHECK_RTL),_replaced)

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@$(PYTHON) scripts/xcheck.py files --design $(XCHECK_DESIGN) $(addprefix --model ,$(sort $(wildcard sim/*.v))) \
		--bench tests/checks/xcheck_tb.sv $(addprefix --replace ,$(XCHECK_RTL)) --out $(XCHECK_BUILD)/files.f
	@echo "xcheck: poppy on ecru_pgv from $(XCHECK_DESIGN), log $(XCHECK_BUILD)/sim.log"
	@timeout 300 $(FOUR_STATE_SIM) -f $(XCHECK_BUILD)/files.f --top xcheck_tb --seed 1 > $(XCHECK_BUILD)/sim.log 2>&1; \
	$(PYTHON) scripts/xcheck.py judge --top-rtl $(XCHECK_TOP_RTL) --log $(XCHECK_BUILD)/sim.log --status $$?

# Scan shift of a level's stitched netlist in poppy, with the kit's cell models read in place:
# $(1) level, $(2) log of the stitch stage, $(3) stitch stage, $(4) chains, $(5) clocks, $(6) more options.
# SCAN_NETLIST_<level> names a netlist to run in place of the newest stitched one.
scan_shift = \
	work=$(CHECKS_BUILD)/scan_shift/$(1)$(if $(SCAN_NETLIST_$(1)),_given) && mkdir -p $$work && \
	$(PYTHON) scripts/scan_shift.py prepare --build $(BUILD)/$(1) --record $(BUILD)/$(1)/logs/$(2).out \
		--stitch-stage $(3) --chains $(4) $(addprefix --clock ,$(5)) $(6) \
		$(if $(SCAN_NETLIST_$(1)),--netlist $(SCAN_NETLIST_$(1))) \
		$(addprefix --model ,$(KIT_CELL_MODELS) sim/fakeram_256x64.v) --out $$work && \
	echo "scan_shift: poppy on $(1), log $$work/sim.log" && \
	{ timeout 300 $(FOUR_STATE_SIM) -f $$work/files.f --top scan_shift_bench --seed 1 > $$work/sim.log 2>&1; \
	  $(PYTHON) scripts/scan_shift.py judge --out $$work --log $$work/sim.log --status $$?; }

scan-shift: scan-shift-pgv_port $(if $(wildcard $(BUILD)/ecru_pgv/2_place.v),scan-shift-ecru_pgv)
	@$(if $(wildcard $(BUILD)/ecru_pgv/2_place.v),,echo "scan_shift: the top has no stitched netlist yet, so only the partition was shifted")

# The chains are stitched again by clock leaf once the tree is built; before that the first stitch stands
port_stitch = $(if $(wildcard $(BUILD)/pgv_port/4_cts.v),cts 4_cts,gpl 2_gpl)
top_stitch = $(if $(wildcard $(BUILD)/ecru_pgv/3_cts.v),cts 3_cts,place 2_place)

scan-shift-pgv_port:
	@$(call scan_shift,pgv_port,$(word 1,$(port_stitch)),$(word 2,$(port_stitch)),16,core_clk)

scan-shift-ecru_pgv:
	@$(call scan_shift,ecru_pgv,$(word 1,$(top_stitch)),$(word 2,$(top_stitch)),8,core_clk fabric_clk,--stub-from $(BUILD)/pgv_port/2_gpl.v)

# The SRAM wrapper's own checks in poppy, on two bad copies of the wrapper and on the real one. A bad copy's run
# ends at its 100th error, because the ungated copy reports every SRAM on every edge (32 MB of log otherwise).
.PHONY: wrapper-checks-bad-inputs

wrapper-checks-bad-inputs:
	@$(PYTHON) tests/checks/run_wrapper_bad.py --design design.json --wrapper rtl/pgv_sram_256x64.sv \
		$(addprefix --model ,$(sort $(wildcard sim/*.v))) --out $(CHECKS_BUILD)/wrapper --time-limit 120 \
		--simulator "$(FOUR_STATE_SIM) --stop-after-errors 100 -f {files} --top {top} --seed 1 {plusargs}"

# The bench's runs of design.json in poppy, on the RTL. A run with Verilator's random start state runs the top
# in two states from poppy's own random start, with the run's start seed.
BENCH_RANDOM_START ?= --two-state=random:{seed} --two-state-module {top}
bench_options = --design design.json $(addprefix --model ,$(sort $(wildcard sim/*.v))) --time-limit 300 \
	--simulator "$(FOUR_STATE_SIM) -f {files} --timescale {timescale} --top {bench} --seed {seed}" \
	--random-start "$(BENCH_RANDOM_START)"

.PHONY: bench-four-state bench-bad-inputs

bench-four-state:
	@$(PYTHON) tests/bench/run_bench.py $(bench_options) --out $(CHECKS_BUILD)/bench

# The bench's check on a clear in the first cycle after a fabric reset, on a bad copy of the crossing
bench-bad-inputs:
	@$(PYTHON) tests/bench/clear_after_fabric_reset.py $(bench_options) --out $(CHECKS_BUILD)/bench_bad
