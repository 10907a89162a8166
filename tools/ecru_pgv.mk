# Tool command lines of the top level, ecru_pgv

TOP_BUILD := $(BUILD)/ecru_pgv
TOP_SDC := constraints/ecru_pgv.func.sdc
TOP_SETUP := flow/common.tcl tools/layout_hooks.tcl flow/ecru_pgv/setup.tcl flow/ecru_pgv/settings.tcl
TOP_DESIGN := design.json

# The top's sources without the partition, which synthesis takes as a black box with its abstract's views
TOP_RTL = $(filter-out rtl/pgv_port.sv,$(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN)),$(sort $(wildcard rtl/*.sv))))

# Partition abstract: LEF and one Liberty file a corner, each corner in a session of its own
export PORT_VIEWS := $(PORT_BUILD)/abstract

# Router commands of its own that the top's layout scripts call
export TOP_LAYOUT_HOOKS := $(abspath tools/ecru_pgv_hooks.tcl)
PORT_ABSTRACT_STAGE ?= 3_place
PORT_ABSTRACT_CLOCKS ?= ideal
PORT_CORNERS := SS TT FF

.PHONY: abstract-pgv_port synth-ecru_pgv floorplan-ecru_pgv place-ecru_pgv drop-ecru_pgv cts-ecru_pgv route-ecru_pgv \
        eco-ecru_pgv finish-ecru_pgv gds-ecru_pgv flat-timing clean-ecru_pgv

abstract-pgv_port: $(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/pgv_port_$(corner).lib) $(PORT_VIEWS)/pgv_port.lef

$(PORT_VIEWS)/pgv_port_%.lib: $(PORT_BUILD)/$(PORT_ABSTRACT_STAGE).odb flow/pgv_port/abstract.tcl $(wildcard constraints/pgv_port.*.sdc) $(MACRO_STAMP)
	@mkdir -p $(PORT_BUILD)/logs $(PORT_VIEWS)
	@echo "abstract of pgv_port at $*"
	@BLOCK_BUILD=$(PORT_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) \
	ABSTRACT_CORNER=$* ABSTRACT_STAGE=$(PORT_ABSTRACT_STAGE) ABSTRACT_CLOCKS=$(PORT_ABSTRACT_CLOCKS) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(PORT_BUILD)/logs/abstract_$*.log flow/pgv_port/abstract.tcl \
	> $(PORT_BUILD)/logs/abstract_$*.out 2>&1 \
	|| { tail -30 $(PORT_BUILD)/logs/abstract_$*.out; echo "abstract of pgv_port at $* failed"; exit 1; }
	@grep -h "^abstract:" $(PORT_BUILD)/logs/abstract_$*.out

$(PORT_VIEWS)/pgv_port.lef: $(PORT_VIEWS)/pgv_port_SS.lib

# Top synthesis against the slow corner, with the partition's abstract, whose corners are all kept current with it
synth-ecru_pgv: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: MACRO_LIBS += $(PORT_VIEWS)/pgv_port_SS.lib
$(TOP_BUILD)/synth.v: MACRO_LEFS += $(PORT_VIEWS)/pgv_port.lef
$(TOP_BUILD)/synth.v: $(TOP_RTL) $(wildcard constraints/ecru_pgv.*.sdc) $(MACRO_STAMP) $(SYNTH_SCRIPT) \
		$(foreach corner,$(PORT_CORNERS),$(PORT_VIEWS)/pgv_port_$(corner).lib) $(PORT_VIEWS)/pgv_port.lef
	@$(call synthesize,ecru_pgv,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth)
	@cp $(TOP_BUILD)/synth/synth.v $@

# Floorplan, power grid and scan swap
floorplan-ecru_pgv: $(TOP_BUILD)/1_floorplan.odb

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_SETUP) flow/ecru_pgv/floorplan.tcl flow/ecru_pgv/pdn.tcl $(TOP_SDC)
	@$(call layout,ecru_pgv,floorplan)

# Placement of the top's own cells, scan stitch and repair, and a picture wide enough to show the cells
place-ecru_pgv: $(TOP_BUILD)/2_place.odb

$(TOP_BUILD)/2_place.odb: $(TOP_BUILD)/1_floorplan.odb flow/ecru_pgv/place.tcl
	@$(call layout,ecru_pgv,place)
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef" \
	PICTURE_DEF=$(TOP_BUILD)/2_place.def PICTURE_WIDTH=3600 PICTURE_PNG=runs/ecru_pgv_place.png \
	openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/picture.log; echo "picture of the placed top failed"; exit 1; }
	@echo "picture runs/ecru_pgv_place.png"

# Static drop estimate of the placed top, fed at the bumps
drop-ecru_pgv: $(TOP_BUILD)/2_place.odb
	@$(call layout,ecru_pgv,drop)

# Clock trees, the partitions' clock spine, and repair at both corners
cts-ecru_pgv: $(TOP_BUILD)/3_cts.odb

$(TOP_BUILD)/3_cts.odb: $(TOP_BUILD)/2_place.odb flow/ecru_pgv/cts.tcl flow/ecru_pgv/arrivals.tcl $(PORT_VIEWS)/pgv_port_FF.lib tools/ecru_pgv_hooks.tcl
	@$(call layout,ecru_pgv,cts)

# Global route, judged, then detailed route on M2 to M7
route-ecru_pgv: $(TOP_BUILD)/4_route.odb

$(TOP_BUILD)/4_route.odb: $(TOP_BUILD)/3_cts.odb flow/ecru_pgv/route.tcl tools/ecru_pgv_hooks.tcl
	@$(call layout,ecru_pgv,route)

# ECO on the routed database: hold buffers that the final clocks no longer need, taken out
eco-ecru_pgv: $(TOP_BUILD)/4_eco.odb

$(TOP_BUILD)/4_eco.odb: $(TOP_BUILD)/4_route.odb flow/ecru_pgv/eco.tcl
	@$(call layout,ecru_pgv,eco)

# Fill, checks, and the final database, DEF and netlist
finish-ecru_pgv: $(TOP_BUILD)/5_final.odb

$(TOP_BUILD)/5_final.odb: $(TOP_BUILD)/4_eco.odb flow/ecru_pgv/finish.tcl
	@$(call layout,ecru_pgv,finish)

# GDS with the kit's cells, the four partitions' own GDS and the SRAMs as black boxes, and a picture
gds-ecru_pgv: $(TOP_BUILD)/5_final.gds

$(TOP_BUILD)/5_final.gds: $(TOP_BUILD)/5_final.odb $(PORT_BUILD)/final.gds scripts/merge_gds.py
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef) \
		$(addprefix --gds ,$(KIT_GDS) $(PORT_BUILD)/final.gds) $(addprefix --black-box ,$(MACROS)) \
		--def $(TOP_BUILD)/5_final.def --top ecru_pgv --out $@ \
		> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^merge_gds:" $(TOP_BUILD)/logs/gds.log
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef" \
	PICTURE_DEF=$(TOP_BUILD)/5_final.def PICTURE_ROUTES=1 PICTURE_WIDTH=1600 PICTURE_PNG=runs/ecru_pgv_route.png \
	openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(TOP_BUILD)/logs/picture_route.log 2>&1 \
	|| { tail -5 $(TOP_BUILD)/logs/picture_route.log; echo "picture of the routed top failed"; exit 1; }
	@echo "picture runs/ecru_pgv_route.png"

# Flat timing across both levels: each level's final netlist, and each partition copy's wires by read_spef -path
FLAT_BUILD := $(TOP_BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

flat-timing: $(TOP_BUILD)/5_final.odb $(PORT_BUILD)/final.odb
	@mkdir -p $(FLAT_BUILD)
	@echo "flat timing of ecru_pgv with four pgv_port copies, in $(FLAT_MODES) at $(FLAT_CORNERS)"
	@for level in ecru_pgv pgv_port; do \
		if [ $$level = ecru_pgv ]; then db=$(TOP_BUILD)/5_final.odb; else db=$(PORT_BUILD)/final.odb; fi; \
		SPEF_DB=$$db SPEF_OUT=$(FLAT_BUILD)/$$level.spef PORT_LEF=$(PORT_VIEWS)/pgv_port.lef \
		PORT_LIB=$(PORT_VIEWS)/pgv_port_SS.lib PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(FLAT_BUILD)/spef_$$level.log flow/ecru_pgv/flat_spef.tcl \
		> $(FLAT_BUILD)/spef_$$level.out 2>&1 || { tail -20 $(FLAT_BUILD)/spef_$$level.out; echo "flat timing: wires of $$level failed"; exit 1; }; \
		grep -h "^flat:" $(FLAT_BUILD)/spef_$$level.out; \
	done
	@failed=0; for mode in $(FLAT_MODES); do \
		BLOCK_BUILD=$(TOP_BUILD) PORT_BUILD=$(PORT_BUILD) FLAT_BUILD=$(FLAT_BUILD) FLAT_MODE=$$mode FLAT_CORNERS="$(FLAT_CORNERS)" \
		PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
		laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(FLAT_BUILD)/$$mode.log flow/ecru_pgv/flat_timing.tcl \
		> $(FLAT_BUILD)/$$mode.out 2>&1; status=$$?; grep -h "^flat:" $(FLAT_BUILD)/$$mode.out; \
		if [ $$status -ne 0 ]; then failed=1; grep -q "^flat: FAIL" $(FLAT_BUILD)/$$mode.out || tail -20 $(FLAT_BUILD)/$$mode.out; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat timing failed, see $(FLAT_BUILD)"; exit 1; fi; echo "flat timing: no negative slack"

clean-ecru_pgv:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/synth.v $(TOP_BUILD)/[0-9]_* $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(FLAT_BUILD)
