# Tool command lines of the flow

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_BUDGET_S ?= 1800

# Synthesis of one level: $(1) top, $(2) sources, $(3) constraints, $(4) output folder
synthesize = \
	mkdir -p $(4) && \
	echo "synthesis of $(1) into $(4)" && \
	SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff SYNTH_OUT=$(4) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATING=$(or $(CLOCK_GATING),0) \
	gatesyn --run-record $(4)/run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
	|| { tail -30 $(4)/synth.log; echo "synthesis of $(1) failed, see $(4)/synth.log"; exit 1; }; \
	grep -h "FLOW-04[0-2]" $(4)/synth.log | tail -3; \
	if grep -q "\[SDC-" $(4)/synth.log; then \
		grep "\[SDC-" $(4)/synth.log | head -10; \
		echo "synthesis of $(1): the constraints gave warnings, such as a name that matches nothing"; \
		rm -f $(4)/synth.v; exit 1; fi

# One layout stage: $(1) level, $(2) stage script in flow/$(1)/
layout = \
	mkdir -p $(BUILD)/$(1)/logs && \
	echo "$(2) of $(1)" && \
	BLOCK_BUILD=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) \
	SLOW_LIBS="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(BUILD)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl \
	> $(BUILD)/$(1)/logs/$(2).out 2>&1 \
	|| { tail -40 $(BUILD)/$(1)/logs/$(2).out; echo "$(2) of $(1) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; }; \
	grep -h "^flow:" $(BUILD)/$(1)/logs/$(2).out; \
	if grep -q "^\[WARNING STA-" $(BUILD)/$(1)/logs/$(2).out; then \
		grep "^\[WARNING STA-" $(BUILD)/$(1)/logs/$(2).out | head -10; \
		echo "$(2) of $(1): $$(grep -c "^\[WARNING STA-" $(BUILD)/$(1)/logs/$(2).out) timing warnings, such as a constraint that matches nothing"; \
		exit 1; fi

# Equivalence of a layout netlist with the RTL, with scan held off and its outputs removed:
# $(1) top, $(2) sources, $(3) netlist, $(4) work folder
equivalence = \
	rm -rf $(4) && mkdir -p $(4)/in && \
	echo "equivalence of $(3) with the RTL of $(1)" && \
	gatesyn ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
		-o $(4)/in/ref.v $(2) > $(4)/ref.log 2>&1 \
	|| { tail -20 $(4)/ref.log; exit 1; }; \
	$(PYTHON) scripts/drop_ports.py --top $(1) --port scan_out $(3) $(4)/in/net.v && \
	cp -r $(BUILD)/$(1)/synth/stages $(4)/in/stages && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(4)/job.yaml && \
	folder=$$(realpath $(4)) && cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; tail -5 $$folder/eqcheck.log; \
	if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed with exit $$status"; exit 1; fi

comma := ,
