# Tool command lines of release 1.5's ECO on the routed top of release 1.4

ECO_BUILD := $(BUILD)/ecru_pgv_eco
ECO_DESIGN := designs/ecru_pgv_eco.json
ECO_START := $(TOP_BUILD)/5_final.odb

# Stage scripts and the picture; a test points them at stand-ins in its own folder
ECO_FLOW ?= flow/ecru_pgv_eco
ECO_MAP ?= scripts/eco_map.py
ECO_SPLICE ?= scripts/eco_splice.py
ECO_PICTURE ?= runs/ecru_pgv_eco_route.png
ECO_WEST_PICTURE ?= runs/ecru_pgv_eco_west.png

# The patched top's sources without the partition, whose RTL the patch leaves as it is, in this build's copy
ECO_TOP_RTL = $(patsubst build/eco/src/%,$(ECO_SRC)/%,$(filter-out %/pgv_port.sv,$(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN))))

.PHONY: synth-ecru_pgv_eco map-ecru_pgv_eco rewire-ecru_pgv_eco route-ecru_pgv_eco splice-ecru_pgv_eco finish-ecru_pgv_eco gds-ecru_pgv_eco \
        equivalence-ecru_pgv_eco equivalence-bad-input-ecru_pgv_eco scan-shift-ecru_pgv_eco xcheck-ecru_pgv_eco \
        flat-timing-ecru_pgv_eco clean-ecru_pgv_eco

# Synthesis of the patched top, as the released top was synthesized. Its netlist is the reference of the
# equivalence check and sign-off's files.synth; the layout never reads it.
synth-ecru_pgv_eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: MACRO_LIBS += $(PORT_VIEWS)/pgv_port_SS.lib
$(ECO_BUILD)/synth.v: MACRO_LEFS += $(PORT_VIEWS)/pgv_port.lef
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied $(ECO_DESIGN) $(wildcard constraints/ecru_pgv.*.sdc) $(MACRO_STAMP) $(SYNTH_SCRIPT) \
		$(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/pgv_port_$(corner).lib) $(PORT_VIEWS)/pgv_port.lef
	@$(call synthesize,ecru_pgv,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_BUILD)/synth)
	@cp $(ECO_BUILD)/synth/synth.v $@

# One router session of the ECO stage: $(1) step, whose script is $(ECO_FLOW)/$(1).tcl. ECO_START and ECO_BUILD
# reach the script as absolute paths.
eco_session = \
	mkdir -p $(ECO_BUILD)/logs && \
	echo "$(1) of ecru_pgv_eco" && \
	ECO_START=$(abspath $(ECO_START)) ECO_BUILD=$(abspath $(ECO_BUILD)) BLOCK_BUILD=$(ECO_BUILD) PORT_BUILD=$(PORT_BUILD) \
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" \
	LAYOUT_HOOKS=$(abspath tools/layout_hooks.tcl) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(ECO_BUILD)/logs/$(1).log $(ECO_FLOW)/$(1).tcl \
	> $(ECO_BUILD)/logs/$(1).out 2>&1 \
	|| { tail -40 $(ECO_BUILD)/logs/$(1).out; echo "$(1) of ecru_pgv_eco failed, see $(ECO_BUILD)/logs/$(1).log"; exit 1; }; \
	grep -h "^flow:\|^eco:" $(ECO_BUILD)/logs/$(1).out; \
	if grep -q "^\[WARNING STA-" $(ECO_BUILD)/logs/$(1).out; then \
		grep "^\[WARNING STA-" $(ECO_BUILD)/logs/$(1).out | head -10; \
		echo "$(1) of ecru_pgv_eco: $$(grep -c "^\[WARNING STA-" $(ECO_BUILD)/logs/$(1).out) timing warnings, such as a constraint that matches nothing"; \
		exit 1; fi

# Fail unless a step wrote each of its files: $(1) files
eco_written = \
	for file in $(1); do [ -s $$file ] || { echo "ecru_pgv_eco: $$file was not written"; exit 1; }; done

# The fix mapped onto the west spares from release 1.4's final netlist and DEF: the rewiring commands, the ECO list
# and the changed nets
ECO_MAPPED := $(addprefix $(ECO_BUILD)/,rewire_commands.tcl eco_list.json changed_nets.txt taps.json)

map-ecru_pgv_eco: $(ECO_MAPPED)

$(ECO_MAPPED) &: $(ECO_START) $(ECO_MAP)
	@rm -f $(ECO_MAPPED)
	@mkdir -p $(ECO_BUILD)/logs
	@echo "spare map of ecru_pgv_eco"
	@$(PYTHON) $(ECO_MAP) --netlist $(TOP_BUILD)/5_final.v --def $(TOP_BUILD)/5_final.def $(addprefix --liberty ,$(SLOW_LIBS)) \
		--start $(ECO_START) --out $(ECO_BUILD) > $(ECO_BUILD)/logs/map.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/map.log; echo "spare map of ecru_pgv_eco failed"; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/map.log
	@$(call eco_written,$(ECO_MAPPED))

# The spares rewired on release 1.4's final top, with the changed nets left without wiring
ECO_REWIRED := $(addprefix $(ECO_BUILD)/,1_rewire.odb 1_rewire.def 1_rewire.v)

rewire-ecru_pgv_eco: $(ECO_REWIRED)

$(ECO_REWIRED) &: $(ECO_START) $(ECO_BUILD)/rewire_commands.tcl $(ECO_BUILD)/changed_nets.txt $(ECO_FLOW)/rewire.tcl
	@rm -f $(ECO_REWIRED)
	@$(call eco_session,rewire)
	@$(call eco_written,$(ECO_REWIRED))

# Route the changed nets alone on M2 to M5, in a session read from the DEF
route-ecru_pgv_eco: $(ECO_BUILD)/2_route.def

$(ECO_BUILD)/2_route.def: $(ECO_BUILD)/1_rewire.def $(ECO_BUILD)/changed_nets.txt $(ECO_FLOW)/route.tcl $(MACRO_STAMP)
	@rm -f $@
	@$(call eco_session,route)
	@$(call eco_written,$@)

# Put the new wiring of the changed nets into the rewired DEF, so no other wire moves
splice-ecru_pgv_eco: $(ECO_BUILD)/3_splice.def

$(ECO_BUILD)/3_splice.def: $(ECO_BUILD)/1_rewire.def $(ECO_BUILD)/2_route.def $(ECO_BUILD)/changed_nets.txt $(ECO_SPLICE)
	@echo "splice of ecru_pgv_eco"
	@$(PYTHON) $(ECO_SPLICE) --base $(ECO_BUILD)/1_rewire.def --routed $(ECO_BUILD)/2_route.def \
		--nets $(ECO_BUILD)/changed_nets.txt --lef $(TECH_LEF) --out $@ > $(ECO_BUILD)/logs/splice.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/splice.log; echo "splice of ecru_pgv_eco failed"; rm -f $@; exit 1; }
	@grep -h "total" $(ECO_BUILD)/logs/splice.log | tail -3
	@$(call eco_written,$@)

# Checks, timing reports and the final database, DEF and netlist
ECO_FINAL := $(addprefix $(ECO_BUILD)/5_final.,odb def v)

finish-ecru_pgv_eco: $(ECO_FINAL)

$(ECO_FINAL) &: $(ECO_BUILD)/3_splice.def $(ECO_FLOW)/finish.tcl
	@rm -f $(ECO_FINAL)
	@$(call eco_session,finish)
	@$(call eco_written,$(ECO_FINAL))

# GDS with the kit's cells, the four partitions' own GDS and the SRAMs as black boxes, and a picture
gds-ecru_pgv_eco: $(ECO_BUILD)/5_final.gds

$(ECO_BUILD)/5_final.gds: $(ECO_BUILD)/5_final.def $(PORT_BUILD)/final.gds scripts/merge_gds.py
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef) \
		$(addprefix --gds ,$(KIT_GDS) $(PORT_BUILD)/final.gds) $(addprefix --black-box ,$(MACROS)) \
		--def $(ECO_BUILD)/5_final.def --top ecru_pgv --out $@ \
		> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^merge_gds:" $(ECO_BUILD)/logs/gds.log
	@mkdir -p $(dir $(ECO_PICTURE))
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef" \
	PICTURE_DEF=$(ECO_BUILD)/5_final.def PICTURE_ROUTES=1 PICTURE_WIDTH=1600 PICTURE_PNG=$(ECO_PICTURE) \
	openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(ECO_BUILD)/logs/picture_route.log 2>&1 \
	|| { tail -5 $(ECO_BUILD)/logs/picture_route.log; echo "picture of the ECO'd top failed"; exit 1; }
	@echo "picture $(ECO_PICTURE)"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef" \
	PICTURE_DEF=$(ECO_BUILD)/5_final.def PICTURE_ROUTES=1 PICTURE_WIDTH=900 PICTURE_PNG=$(ECO_WEST_PICTURE) \
	PICTURE_NETS=$(ECO_BUILD)/changed_nets.txt PICTURE_AREA="0 35 90 115" \
	openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(ECO_BUILD)/logs/picture_west.log 2>&1 \
	|| { tail -5 $(ECO_BUILD)/logs/picture_west.log; echo "picture of the ECO's changed nets failed"; exit 1; }
	@echo "picture $(ECO_WEST_PICTURE)"

# Pair each used spare flop with the register of its function in the patched synthesis's register table (the one
# register whose name ends in that function), since the ECO gives that register a spare's name. A hint is never
# believed, so a wrong pairing can only leave the proof open: $(1) work folder
eco_pair_spares = \
	pairs=$$($(PYTHON) -c "import json, sys; print(' '.join(spare['instance'] + '=' + spare['function'] for spare in json.load(open(sys.argv[1]))['spares'] if spare['master'].startswith('SDF')))" \
		$(ECO_BUILD)/eco_list.json) && \
	awk -F'\t' -v OFS='\t' -v pairs="$$pairs" ' \
		BEGIN { count = split(pairs, pair, " "); for (i = 1; i <= count; i++) { split(pair[i], side, "="); flop[side[2]] = side[1] } } \
		$$1 !~ /^\#/ && $$1 != "stage" && NF >= 5 { words = split($$1, part, "."); name = part[words]; if (name in flop) { $$3 = flop[name]; seen[name]++ } } \
		{ print } \
		END { for (name in flop) if (seen[name] != 1) { print "equivalence: spare " flop[name] " (" name ") matches " seen[name] + 0 " registers" > "/dev/stderr"; failed = 1 }; exit failed }' \
		$(1)/in/stages/ladder.txt > $(1)/ladder.txt && mv $(1)/ladder.txt $(1)/in/stages/ladder.txt && \
	echo "equivalence: spare flops paired with registers: $${pairs:-none}"

# Equivalence job of a top netlist against the patched RTL, guided by the patched synthesis's stages: $(1) netlist,
# $(2) work folder. The exit status is kept in the work folder, for the target to judge.
eco_equivalence = \
	rm -rf $(2) && mkdir -p $(2)/in && cp -r $(ECO_BUILD)/synth/stages $(2)/in/stages && \
	$(call eco_pair_spares,$(2)) && \
	echo "equivalence of $(1) with the patched RTL" && \
	gatesyn ref --top ecru_pgv $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS) $(PORT_VIEWS)/pgv_port_SS.lib) \
		--remove-port scan_out -o $(2)/in/ref.v $(ECO_TOP_RTL) > $(2)/ref.log 2>&1 \
	|| { tail -20 $(2)/ref.log; exit 1; }; \
	$(PYTHON) scripts/drop_ports.py --top ecru_pgv --port scan_out $(1) $(2)/in/net.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ecru_pgv'"; \
	  echo "verilog_design2_top: 'ecru_pgv'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS) $(PORT_VIEWS)/pgv_port_SS.lib,'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(2)/job.yaml && \
	folder=$$(realpath $(2)) && cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	echo $$? > $$folder/exit_status; tail -4 $$folder/eqcheck.log

# The ECO's final netlist proved equal to the patched RTL
equivalence-ecru_pgv_eco: $(ECO_BUILD)/5_final.v $(ECO_BUILD)/eco_list.json $(ECO_BUILD)/synth.v $(MACRO_STAMP)
	@$(call eco_equivalence,$(ECO_BUILD)/5_final.v,$(ECO_BUILD)/equivalence)
	@status=$$(cat $(ECO_BUILD)/equivalence/exit_status); \
	if [ "$$status" != 0 ]; then echo "equivalence of the ECO netlist failed with exit $$status"; exit 1; fi; \
	echo "equivalence: the ECO netlist equals the patched RTL"

# The same proof on release 1.4's final netlist, which lacks the fix, must end as not equivalent (exit 1); no answer
# (exit 2) or a refused input is no rejection
equivalence-bad-input-ecru_pgv_eco: $(TOP_BUILD)/5_final.odb $(ECO_BUILD)/eco_list.json $(ECO_BUILD)/synth.v $(MACRO_STAMP)
	@$(call eco_equivalence,$(TOP_BUILD)/5_final.v,$(BUILD)/tests/equivalence_eco)
	@status=$$(cat $(BUILD)/tests/equivalence_eco/exit_status); \
	if [ "$$status" = 1 ]; then echo "equivalence: release 1.4's netlist against the patched RTL was rejected, as it must be"; \
	else echo "equivalence: release 1.4's netlist against the patched RTL ended with exit $$status, not 1"; exit 1; fi

# Scan shift of the ECO netlist through every chain, with the lengths of the top's stitch, which the ECO keeps
scan-shift-ecru_pgv_eco: SCAN_NETLIST_ecru_pgv = $(ECO_BUILD)/5_final.v
scan-shift-ecru_pgv_eco: $(ECO_BUILD)/5_final.v
	@$(call scan_shift,ecru_pgv,$(word 1,$(top_stitch)),$(word 2,$(top_stitch)),8,core_clk fabric_clk,--stub-from $(BUILD)/pgv_port/2_gpl.v)

# Four-state reset check on the patched RTL
xcheck-ecru_pgv_eco: $(ECO_SRC)/applied $(ECO_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_DESIGN) XCHECK_TOP_RTL=$(ECO_SRC)/rtl/ecru_pgv.sv \
		XCHECK_BUILD=$(CHECKS_BUILD)/xcheck_eco

# Flat timing of the ECO'd top with the four partition copies, as for release 1.4's top
ECO_FLAT_BUILD := $(ECO_BUILD)/flat

flat-timing-ecru_pgv_eco: $(ECO_BUILD)/5_final.odb $(PORT_BUILD)/final.odb
	@mkdir -p $(ECO_FLAT_BUILD)
	@echo "flat timing of the ECO'd top with four pgv_port copies, in $(FLAT_MODES) at $(FLAT_CORNERS)"
	@for level in ecru_pgv pgv_port; do \
		if [ $$level = ecru_pgv ]; then db=$(ECO_BUILD)/5_final.odb; else db=$(PORT_BUILD)/final.odb; fi; \
		SPEF_DB=$$db SPEF_OUT=$(ECO_FLAT_BUILD)/$$level.spef PORT_LEF=$(PORT_VIEWS)/pgv_port.lef \
		PORT_LIB=$(PORT_VIEWS)/pgv_port_SS.lib PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(ECO_FLAT_BUILD)/spef_$$level.log flow/ecru_pgv/flat_spef.tcl \
		> $(ECO_FLAT_BUILD)/spef_$$level.out 2>&1 || { tail -20 $(ECO_FLAT_BUILD)/spef_$$level.out; echo "flat timing: wires of $$level failed"; exit 1; }; \
		grep -h "^flat:" $(ECO_FLAT_BUILD)/spef_$$level.out; \
	done
	@failed=0; for mode in $(FLAT_MODES); do \
		BLOCK_BUILD=$(ECO_BUILD) PORT_BUILD=$(PORT_BUILD) FLAT_BUILD=$(ECO_FLAT_BUILD) FLAT_MODE=$$mode FLAT_CORNERS="$(FLAT_CORNERS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(ECO_FLAT_BUILD)/$$mode.log flow/ecru_pgv/flat_timing.tcl \
		> $(ECO_FLAT_BUILD)/$$mode.out 2>&1; status=$$?; grep -h "^flat:" $(ECO_FLAT_BUILD)/$$mode.out; \
		if [ $$status -ne 0 ]; then failed=1; grep -q "^flat: FAIL" $(ECO_FLAT_BUILD)/$$mode.out || tail -20 $(ECO_FLAT_BUILD)/$$mode.out; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat timing failed, see $(ECO_FLAT_BUILD)"; exit 1; fi; echo "flat timing: no negative slack"

clean-ecru_pgv_eco:
	rm -rf $(ECO_BUILD)
