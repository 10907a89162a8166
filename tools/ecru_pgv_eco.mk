# Tool command lines of release 1.3's ECO on the routed top of release 1.2

ECO_BUILD := $(BUILD)/ecru_pgv_eco
ECO_DESIGN := designs/ecru_pgv_eco.json
ECO_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef

# The patched top's sources without the partition, whose RTL the patch leaves as it is
ECO_TOP_RTL = $(filter-out %/pgv_port.sv,$(shell $(PYTHON) scripts/design_files.py $(ECO_DESIGN)))

.PHONY: synth-ecru_pgv_eco eco-points patch-ecru_pgv_eco finish-ecru_pgv_eco gds-ecru_pgv_eco equivalence-ecru_pgv_eco \
        equivalence-bad-input-ecru_pgv_eco scan-shift-ecru_pgv_eco xcheck-ecru_pgv_eco flat-timing-ecru_pgv_eco

# Synthesis of the patched top, as the released top was synthesized
synth-ecru_pgv_eco: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: MACRO_LIBS += $(PORT_VIEWS)/pgv_port_SS.lib
$(ECO_BUILD)/synth.v: MACRO_LEFS += $(PORT_VIEWS)/pgv_port.lef
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied $(ECO_DESIGN) $(wildcard constraints/ecru_pgv.*.sdc) $(MACRO_STAMP) $(SYNTH_SCRIPT) \
		$(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/pgv_port_$(corner).lib) $(PORT_VIEWS)/pgv_port.lef
	@$(call synthesize,ecru_pgv,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO_BUILD)/synth)
	@cp $(ECO_BUILD)/synth/synth.v $@

# Equivalence job of a top netlist against a top RTL: $(1) sources, $(2) netlist, $(3) work folder, $(4) register
# claim (paired lists the differing points of a netlist taken register by register; replace proves a netlist)
eco_equivalence = \
	rm -rf $(3) && mkdir -p $(3)/in && \
	echo "equivalence of $(2) with the patched RTL ($(4) registers)" && \
	gatesyn ref --top ecru_pgv $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS) $(PORT_VIEWS)/pgv_port_SS.lib) \
		--remove-port scan_out -o $(3)/in/ref.v $(1) > $(3)/ref.log 2>&1 \
	|| { tail -20 $(3)/ref.log; exit 1; }; \
	$(PYTHON) scripts/drop_ports.py --top ecru_pgv --port scan_out $(2) $(3)/in/net.v && \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'ecru_pgv'"; \
	  echo "verilog_design2_top: 'ecru_pgv'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS) $(PORT_VIEWS)/pgv_port_SS.lib,'$(abspath $(lib))'))]"; \
	  echo "$(if $(filter paired,$(4)),registers: paired,mode: replace)"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fabric_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(3)/job.yaml && \
	folder=$$(realpath $(3)) && cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	echo $$? > $$folder/exit_status; tail -4 $$folder/eqcheck.log

# Patch points: the released top's final netlist against the patched netlist, registers paired by name, by random
# simulation of both from the same states; the ECO's netlist is then proved against the patched RTL
eco-points: $(ECO_BUILD)/points.txt

$(ECO_BUILD)/points.txt: $(TOP_BUILD)/5_final.odb $(ECO_BUILD)/synth.v scripts/eco_points.py scripts/eco_netlist.py
	@$(PYTHON) scripts/eco_points.py --database $(TOP_BUILD)/5_final.v --patched $(ECO_BUILD)/synth.v \
		$(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(SLOW_LIBS)) --out $@

# The patch as router commands, from the patched netlist, cut at the nets that the released database has
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/points.txt $(ECO_BUILD)/synth.v scripts/eco_patch.py scripts/eco_netlist.py eco/patch.args
	@$(PYTHON) scripts/eco_patch.py --database $(TOP_BUILD)/5_final.v --patched $(ECO_BUILD)/synth.v \
		$(addprefix --lef ,$(ECO_LEFS)) --points $(ECO_BUILD)/points.txt $$(grep -v '^#' eco/patch.args) \
		--out $@ --stitch $(ECO_BUILD)/stitch.tcl --report $(ECO_BUILD)/patch.json

$(ECO_BUILD)/stitch.tcl: $(ECO_BUILD)/patch.tcl

# The ECO stage on the released top's final database, and its fill and final views
patch-ecru_pgv_eco: $(ECO_BUILD)/1_patch.odb

$(ECO_BUILD)/1_patch.odb: export ECO_START := $(abspath $(TOP_BUILD)/5_final.odb)
$(ECO_BUILD)/1_patch.odb: export ECO_PATCH := $(abspath $(ECO_BUILD)/patch.tcl)
$(ECO_BUILD)/1_patch.odb: export ECO_STITCH := $(abspath $(ECO_BUILD)/stitch.tcl)
$(ECO_BUILD)/1_patch.odb: $(TOP_BUILD)/5_final.odb $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/stitch.tcl flow/ecru_pgv_eco/patch.tcl \
		$(TOP_SETUP) tools/ecru_pgv_hooks.tcl
	@$(call layout,ecru_pgv_eco,patch)

$(ECO_BUILD)/frozen_except.toml: $(ECO_BUILD)/1_patch.odb

finish-ecru_pgv_eco: $(ECO_BUILD)/5_final.odb

$(ECO_BUILD)/5_final.odb: $(ECO_BUILD)/1_patch.odb flow/ecru_pgv_eco/finish.tcl
	@$(call layout,ecru_pgv_eco,finish)

gds-ecru_pgv_eco: $(ECO_BUILD)/5_final.gds

$(ECO_BUILD)/5_final.gds: $(ECO_BUILD)/5_final.odb $(PORT_BUILD)/final.gds scripts/merge_gds.py
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef) \
		$(addprefix --gds ,$(KIT_GDS) $(PORT_BUILD)/final.gds) $(addprefix --black-box ,$(MACROS)) \
		--def $(ECO_BUILD)/5_final.def --top ecru_pgv --out $@ \
		> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^merge_gds:" $(ECO_BUILD)/logs/gds.log
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef" \
	PICTURE_DEF=$(ECO_BUILD)/5_final.def PICTURE_ROUTES=1 PICTURE_WIDTH=1600 PICTURE_PNG=runs/ecru_pgv_eco_route.png \
	openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(ECO_BUILD)/logs/picture_route.log 2>&1 \
	|| { tail -5 $(ECO_BUILD)/logs/picture_route.log; echo "picture of the routed ECO top failed"; exit 1; }
	@echo "picture runs/ecru_pgv_eco_route.png"

# The ECO's final netlist proved equal to the patched RTL
equivalence-ecru_pgv_eco: $(ECO_BUILD)/5_final.odb
	@$(call eco_equivalence,$(ECO_TOP_RTL),$(ECO_BUILD)/5_final.v,$(ECO_BUILD)/equivalence,replace)
	@status=$$(cat $(ECO_BUILD)/equivalence/exit_status); \
	if [ "$$status" != 0 ]; then echo "equivalence of the ECO netlist failed with exit $$status"; exit 1; fi

# The same proof on release 1.2's final netlist, which lacks the patch, must fail
equivalence-bad-input-ecru_pgv_eco: $(TOP_BUILD)/5_final.odb $(ECO_SRC)/applied
	@$(call eco_equivalence,$(ECO_TOP_RTL),$(TOP_BUILD)/5_final.v,$(BUILD)/tests/equivalence_eco,replace)
	@status=$$(cat $(BUILD)/tests/equivalence_eco/exit_status); \
	if [ "$$status" = 1 ]; then echo "equivalence: release 1.2's netlist against the patched RTL was rejected, as it must be"; \
	else echo "equivalence: release 1.2's netlist against the patched RTL ended with exit $$status, not 1"; exit 1; fi

# Own checks on the ECO's layout, as on release 1.2's: the scan shift through every chain of the ECO netlist with
# the chain lengths that the ECO stage counted, the four-state reset check on the patched RTL, flat timing
scan-shift-ecru_pgv_eco: $(ECO_BUILD)/5_final.odb
	@$(call scan_shift,ecru_pgv_eco,patch,1_patch,8,core_clk fabric_clk,--stub-from $(BUILD)/pgv_port/2_gpl.v)

xcheck-ecru_pgv_eco: $(ECO_SRC)/applied $(ECO_DESIGN)
	@$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_DESIGN) XCHECK_TOP_RTL=$(ECO_SRC)/rtl/ecru_pgv.sv \
		XCHECK_BUILD=$(CHECKS_BUILD)/xcheck_eco

ECO_FLAT_BUILD := $(ECO_BUILD)/flat

flat-timing-ecru_pgv_eco: $(ECO_BUILD)/5_final.odb $(PORT_BUILD)/final.odb
	@mkdir -p $(ECO_FLAT_BUILD)
	@echo "flat timing of the ECO top with four pgv_port copies, in $(FLAT_MODES) at $(FLAT_CORNERS)"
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
