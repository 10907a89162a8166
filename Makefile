# Ecru-PGV build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
slow_libs_of = $(foreach group,$(LIB_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_*.lib*))
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(call slow_libs_of,$(vt)))

# Trimmed macro set
MACRO_DIR := $(BUILD)/platform
MACROS := fakeram_256x64
MACRO_STAMP := $(MACRO_DIR)/trimmed
MACRO_LEFS := $(foreach macro,$(MACROS),$(MACRO_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(sort $(wildcard $(MACRO_DIR)/lib/*.lib))

# The partition's own lists, which a parent's target-specific additions must not reach
PORT_MACRO_LEFS := $(MACRO_LEFS)
PORT_MACRO_LIBS = $(sort $(wildcard $(MACRO_DIR)/lib/*.lib))

# Cells that no flow step may use
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# Partition sources, from its design file once that exists
PORT_DESIGN := designs/pgv_port.json
PORT_RTL = $(if $(wildcard $(PORT_DESIGN)),$(shell $(PYTHON) scripts/design_files.py $(PORT_DESIGN)),$(sort $(wildcard rtl/*.sv)))
PORT_BUILD := $(BUILD)/pgv_port
PORT_SDC := constraints/pgv_port.func.sdc
PORT_SOURCES := $(PORT_BUILD)/supply_sources.toml
PORT_SETUP := flow/common.tcl tools/layout_hooks.tcl flow/pgv_port/setup.tcl flow/pgv_port/settings.tcl $(wildcard constraints/pgv_port.*.sdc)

# Top level's synthesized netlist, made by tools/ecru_pgv.mk
TOP_EARLY_INPUT ?= $(BUILD)/ecru_pgv/synth.v

# The top reads the partition's abstract from the routed database, with its clock tree
PORT_ABSTRACT_STAGE ?= final
PORT_ABSTRACT_CLOCKS ?= propagated

# Release 1.5's patched sources, made by eco-sources
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The GDS merge runs in a Python that has KLayout's module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: all macros synth-pgv_port floorplan-pgv_port gpl-pgv_port place-pgv_port cts-pgv_port route-pgv_port finish-pgv_port gds-pgv_port eco-pgv_port ci-flow feed-points-pgv_port \
        equivalence-pgv_port equivalence-final-pgv_port equivalence-netlist-pgv_port equivalence-bad-input-pgv_port early early-pgv_port early-ecru_pgv check-floorplan check-gds signoff signoff-pgv_port signoff-ecru_pgv \
        clean-pgv_port

all: gds-pgv_port gds-ecru_pgv gds-ecru_pgv_eco

include tools/flow.mk
-include tools/ecru_pgv.mk
-include tools/ecru_pgv_eco.mk
-include tools/sim.mk
-include tools/eco_bench.mk
-include tools/proofs.mk
-include tools/handoff.mk
-include tools/docs.mk

.PHONY: check-release-layouts check-digest-inputs own-checks-eco signoff-ecru_pgv_eco check-shapes-eco check-slvt-eco \
        check-macro-clocks-eco check-pin-map-eco check-channels-eco check-north-strip-eco check-spares-eco check-masks-eco \
        check-frozen-except
.PHONY: spare-map check-spares check-spares-placed check-shapes check-slvt check-slvt-placed check-macro-clocks check-pin-map check-pin-map-placed power-classes check-bad-inputs check-channels check-north-strip cell-classes own-checks model model-tests \
        power-classes-eco

# Withdrawn macro shape in both levels' synthesized netlists
check-shapes: $(PORT_BUILD)/synth/synth.v $(TOP_EARLY_INPUT)
	@$(PYTHON) scripts/check_shapes.py $^

# SLVT share of both levels' final layouts, and of the newest partition layout in CI, which places it only
check-slvt: gds-pgv_port gds-ecru_pgv
	@$(PYTHON) scripts/check_slvt.py $(PORT_BUILD)/final.def $(BUILD)/ecru_pgv/5_final.def

PORT_LATEST_DEF = $(or $(firstword $(wildcard $(PORT_BUILD)/final.def $(PORT_BUILD)/5_route.def $(PORT_BUILD)/4_cts.def $(PORT_BUILD)/3_place.def)),$(PORT_BUILD)/2_gpl.def)
check-slvt-placed:
	@$(PYTHON) scripts/check_slvt.py $(PORT_LATEST_DEF)

# Every SRAM clock pin driven through its wrapper's clock gate, in both levels' final netlists
check-macro-clocks: gds-pgv_port gds-ecru_pgv
	@$(PYTHON) scripts/check_macro_clocks.py --netlist $(PORT_BUILD)/final.v --expect 4 --netlist $(BUILD)/ecru_pgv/5_final.v --expect 8 \
		$(addprefix --lef ,$(CLASS_LEFS) $(PORT_VIEWS)/pgv_port.lef)

# Power at the typical corner on the workload, by class, from each level's sign-off run; power-classes-eco splits
# the ECO'd top's run
POWER_TOP_RUN ?= $(BUILD)/signoff/ecru_pgv
POWER_TOP_NETLIST ?= $(BUILD)/ecru_pgv/5_final.v

power-classes:
	@$(PYTHON) scripts/power_classes.py --level pgv_port --signoff $(BUILD)/signoff/pgv_port \
		--netlist $(PORT_BUILD)/final.v $(addprefix --lef ,$(CLASS_LEFS))
	@$(PYTHON) scripts/power_classes.py --level ecru_pgv --signoff $(POWER_TOP_RUN) \
		--netlist $(POWER_TOP_NETLIST) $(addprefix --lef ,$(CLASS_LEFS) $(PORT_VIEWS)/pgv_port.lef) \
		--partition-signoff $(BUILD)/signoff/pgv_port --partition-netlist $(PORT_BUILD)/final.v

power-classes-eco:
	@$(MAKE) --no-print-directory power-classes POWER_TOP_RUN=$(BUILD)/signoff/ecru_pgv_eco \
		POWER_TOP_NETLIST=$(ECO_BUILD)/5_final.v

# Every own check on its bad input; the channel check must reject a 12 um channel
check-bad-inputs:
	@$(PYTHON) tests/checks/run_bad_inputs.py --make "$(MAKE) --no-print-directory"
	@$(MAKE) --no-print-directory wrapper-checks-bad-inputs check-digest-inputs check-handoff-bad-inputs
	@$(PYTHON) tests/checks/run_class_inputs.py
	@$(PYTHON) tests/checks/run_pin_map_inputs.py
	@$(PYTHON) tests/flow/run_strip_inputs.py
	@$(PYTHON) tests/checks/run_spare_map_inputs.py --platform $(PLATFORM_DIR) --work $(BUILD)/tests/spare_map
	@$(KLAYOUT_PYTHON) tests/checks/masks/run_mask_inputs.py
	@$(PYTHON) tests/checks/frozen_except/run_bad_inputs.py
	@SIMULATOR="$(FOUR_STATE_SIM)" bash tests/unit/pgv_stats/bad_clear.sh $(BUILD)/tests/bad_clear
	@if $(PYTHON) scripts/check_channels.py --def tests/checks/wide_channel.def --lef tests/checks/pgv_port_outline.lef; then \
		echo "check_channels: the 12 um channel was not rejected"; exit 1; else echo "check_channels: bad input rejected"; fi

# Release 1.4's layouts and release 1.5's ECO'd top, rebuilt, against the digests of those releases' runs, with the
# check's bad inputs
RELEASE_DIGESTS := eco/release-1.4.sha256 eco/release-1.5.sha256

check-release-layouts: gds-pgv_port gds-ecru_pgv gds-ecru_pgv_eco
	@for digests in $(RELEASE_DIGESTS); do \
		$(PYTHON) scripts/check_digests.py --digests $$digests --build $(BUILD) || exit 1; \
		$(PYTHON) tests/checks/run_digest_inputs.py --digests $$digests --build $(BUILD) || exit 1; \
	done

# The digest check's bad inputs on a small build of its own, which needs no layout
check-digest-inputs:
	@$(PYTHON) tests/checks/run_digest_inputs.py

# Release 1.5's sources: copies of the released RTL, bench, model and test vectors with the patches of eco/ applied
# in name order. A patch must apply exactly, since the sources it was written against are locked.
.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
		|| { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# Pins of both levels' final layouts where the pin maps put them, and the partition's as placed in CI
check-pin-map: gds-pgv_port gds-ecru_pgv
	@$(PYTHON) scripts/pin_map.py check --def $(PORT_BUILD)/final.def --map flow/pgv_port/pins.map
	@$(PYTHON) scripts/pin_map.py check --def $(BUILD)/ecru_pgv/5_final.def --map flow/ecru_pgv/pins.map

check-pin-map-placed: $(PORT_BUILD)/2_gpl.odb
	@$(PYTHON) scripts/pin_map.py check --def $(PORT_BUILD)/2_gpl.def --map flow/pgv_port/pins.map

# Channels between the partitions in the newest top layout
TOP_LATEST_DEF = $(firstword $(wildcard $(BUILD)/ecru_pgv/5_final.def $(BUILD)/ecru_pgv/4_route.def $(BUILD)/ecru_pgv/3_cts.def $(BUILD)/ecru_pgv/2_place.def $(BUILD)/ecru_pgv/1_floorplan.def))
check-channels:
	@$(PYTHON) scripts/check_channels.py --def $(or $(TOP_LATEST_DEF),$(BUILD)/ecru_pgv/1_floorplan.def) --lef $(PORT_VIEWS)/pgv_port.lef

# Reference model tests
model-tests:
	@$(PYTHON) -m pytest -q -p no:cacheprovider model

# Window protocol models, outside CI
model:
	@MURPHI_OUT=$(BUILD)/murphi bash formal/murphi/run.sh

# Macro views without the withdrawn shape
macros: $(MACRO_STAMP)

$(MACRO_STAMP): scripts/trim_macros.py
	@$(PYTHON) scripts/trim_macros.py --platform $(PLATFORM_DIR) --out $(MACRO_DIR) $(addprefix --use ,$(MACROS))
	@touch $@

# Layout picture with the open GUI: $(1) DEF, $(2) PNG, $(3) macro LEFs, $(4) 1 to show the wires
picture = \
	mkdir -p $(dir $(2)) && \
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(3)" PICTURE_DEF=$(1) PICTURE_ROUTES=$(or $(4),0) \
	PICTURE_WIDTH=640 PICTURE_PNG=$(2) openroad -no_init -no_splash -exit scripts/save_picture.tcl > $(2).log 2>&1 \
	|| { tail -5 $(2).log; exit 1; }; rm -f $(2).log; echo "picture $(2)"

# Partition synthesis
synth-pgv_port: $(PORT_BUILD)/synth/synth.v

$(PORT_BUILD)/synth/synth.v: MACRO_LIBS = $(PORT_MACRO_LIBS)
$(PORT_BUILD)/synth/synth.v: MACRO_LEFS = $(PORT_MACRO_LEFS)
$(PORT_BUILD)/synth/synth.v: $(PORT_RTL) $(wildcard constraints/pgv_port.*.sdc) $(MACRO_STAMP) $(SYNTH_SCRIPT)
	@$(call synthesize,pgv_port,$(PORT_RTL),$(PORT_SDC),$(PORT_BUILD)/synth)

# Partition floorplan, power grid and scan swap
floorplan-pgv_port: $(PORT_BUILD)/1_floorplan.odb

$(PORT_BUILD)/1_floorplan.odb: $(PORT_BUILD)/synth/synth.v $(PORT_SETUP) flow/pgv_port/floorplan.tcl flow/pgv_port/pdn.tcl
	@$(call layout,pgv_port,floorplan)

# Global placement and scan stitch
gpl-pgv_port: $(PORT_BUILD)/2_gpl.odb

$(PORT_BUILD)/2_gpl.odb: $(PORT_BUILD)/1_floorplan.odb flow/pgv_port/gpl.tcl
	@$(call layout,pgv_port,gpl)

# Placement repair and detailed placement
place-pgv_port: $(PORT_BUILD)/3_place.odb

$(PORT_BUILD)/3_place.odb: $(PORT_BUILD)/2_gpl.odb flow/pgv_port/place.tcl
	@$(call layout,pgv_port,place)
	@$(call picture,$(PORT_BUILD)/3_place.def,runs/pgv_port_place.png,$(PORT_MACRO_LEFS))

# Clock tree, with setup and hold repair at both corners
cts-pgv_port: $(PORT_BUILD)/4_cts.odb

$(PORT_BUILD)/4_cts.odb: $(PORT_BUILD)/3_place.odb flow/pgv_port/cts.tcl
	@$(call layout,pgv_port,cts)

# Global route, judged, then detailed route
route-pgv_port: $(PORT_BUILD)/5_route.odb

$(PORT_BUILD)/5_route.odb: $(PORT_BUILD)/4_cts.odb flow/pgv_port/route.tcl
	@$(call layout,pgv_port,route)

# Fill, checks and the final database, DEF and netlist
finish-pgv_port: $(PORT_BUILD)/final.odb

$(PORT_BUILD)/final.odb: $(PORT_BUILD)/5_route.odb flow/pgv_port/finish.tcl
	@$(call layout,pgv_port,finish)

# GDS with the kit's cell layouts, the SRAMs as black boxes, and a picture of the routed partition
gds-pgv_port: $(PORT_BUILD)/final.gds $(PORT_SOURCES)

$(PORT_BUILD)/final.gds: $(PORT_BUILD)/final.odb scripts/merge_gds.py
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(PORT_MACRO_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
		$(addprefix --black-box ,$(MACROS)) --top-layer 6 --def $(PORT_BUILD)/final.def --top pgv_port --out $@ \
		> $(PORT_BUILD)/logs/gds.log 2>&1 || { tail -20 $(PORT_BUILD)/logs/gds.log; rm -f $@; exit 1; }
	@grep "^merge_gds:" $(PORT_BUILD)/logs/gds.log
	@$(call picture,$(PORT_BUILD)/final.def,runs/pgv_port_route.png,$(PORT_MACRO_LEFS),1)

# Repair on the extracted routes of the final database, in place; the GDS then follows it
eco-pgv_port: $(PORT_BUILD)/final.odb
	@$(call layout,pgv_port,eco)

ci-flow: gpl-pgv_port $(PORT_SOURCES)

# Sign-off's supply feed points, where the top's M7 straps (5.4 um apart) cross the partition's M6 pins, written from
# the floorplan so that they follow its outline; the partition's sign-off configuration includes them
feed-points-pgv_port: $(PORT_SOURCES)

$(PORT_SOURCES): $(PORT_BUILD)/1_floorplan.odb scripts/feed_points.py
	@$(PYTHON) scripts/feed_points.py --def $(PORT_BUILD)/1_floorplan.def --pitch 5.4 --offset 2.7 --out $@

# Equivalence of the stitched netlist with the RTL
equivalence-pgv_port: MACRO_LIBS = $(PORT_MACRO_LIBS)
equivalence-pgv_port: $(PORT_BUILD)/2_gpl.odb
	@$(call equivalence,pgv_port,$(PORT_RTL),$(PORT_BUILD)/2_gpl.v,$(PORT_BUILD)/equivalence)

# Equivalence of the final netlist, with its clock tree and repair buffers, with the RTL: a proof of every compare
# point, those that sign-off's own comparison leaves to random cycles included
equivalence-final-pgv_port: MACRO_LIBS = $(PORT_MACRO_LIBS)
equivalence-final-pgv_port: gds-pgv_port
	@$(call equivalence,pgv_port,$(PORT_RTL),$(PORT_BUILD)/final.v,$(PORT_BUILD)/equivalence-final)

# The same comparison of any netlist, for the check's bad inputs
EQUIV_NETLIST ?= $(PORT_BUILD)/final.v
EQUIV_OUT ?= $(BUILD)/tests/equivalence
equivalence-netlist-pgv_port: MACRO_LIBS = $(PORT_MACRO_LIBS)
equivalence-netlist-pgv_port: $(MACRO_STAMP)
	@$(call equivalence,pgv_port,$(PORT_RTL),$(EQUIV_NETLIST),$(EQUIV_OUT))

# The final netlist's comparison, seen to fail on a copy with two checksum bits' next states swapped
equivalence-bad-input-pgv_port: gds-pgv_port
	@$(PYTHON) tests/checks/run_equivalence_bad.py --netlist $(PORT_BUILD)/final.v --work $(BUILD)/tests/equivalence \
		--make "$(MAKE) --no-print-directory"

# Constraints and taps before routing
early: early-pgv_port early-ecru_pgv

early-pgv_port: $(PORT_BUILD)/2_gpl.odb $(PORT_SOURCES)
	@signoff run signoff/pgv_port.toml --early $(PORT_BUILD)/2_gpl.def

early-ecru_pgv: $(TOP_EARLY_INPUT)
	@signoff run signoff/ecru_pgv.toml --early $(TOP_EARLY_INPUT)

# Floorplan and scan targets, and the check's own bad input
check-floorplan: $(PORT_BUILD)/2_gpl.odb
	@$(PYTHON) scripts/check_floorplan.py --settings flow/pgv_port/settings.tcl --def $(PORT_BUILD)/2_gpl.def --pending signoff/pending
	@$(PYTHON) tests/flow/run_bad_inputs.py

# The GDS merge on good and bad inputs
check-gds: $(MACRO_STAMP) scripts/merge_gds.py
	@PLATFORM_DIR=$(PLATFORM_DIR) KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) $(PYTHON) tests/flow/run_merge_inputs.py

# Sign-off of every level and of the ECO'd top, and the own checks. Each part runs even when one before it fails, so
# that a run reports all of them, and the target fails at the end if any did. SIGNOFF_ARGS=--record writes the
# figures of each run to runs/signoff.csv; SIGNOFF_ARGS=--release applies sign-off's release bars.
SIGNOFF_ARGS ?=
run_partition_signoff = signoff run signoff/pgv_port.toml -j $(THREADS) -D port_build=$(PORT_BUILD) --out $(BUILD)/signoff/pgv_port $(SIGNOFF_ARGS)
run_top_signoff = signoff run signoff/ecru_pgv.toml -j $(THREADS) --out $(BUILD)/signoff/ecru_pgv $(SIGNOFF_ARGS)
run_eco_signoff = signoff run signoff/ecru_pgv_eco.toml -j $(THREADS) -D eco_build=$(ECO_BUILD) --out $(BUILD)/signoff/ecru_pgv_eco $(SIGNOFF_ARGS)

signoff: gds-pgv_port gds-ecru_pgv gds-ecru_pgv_eco $(ECO_BUILD)/synth.v
	@failed=""; \
	$(run_partition_signoff) || failed="$$failed pgv_port"; \
	$(run_top_signoff) || failed="$$failed ecru_pgv"; \
	$(run_eco_signoff) || failed="$$failed ecru_pgv_eco"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-checks-eco || failed="$$failed own-checks-eco"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every part passed"

signoff-pgv_port: gds-pgv_port
	@$(run_partition_signoff)

# The top's run reads the partition's whole run on the same GDS and RTL
signoff-ecru_pgv: gds-ecru_pgv | signoff-pgv_port
	@$(run_top_signoff)

# The ECO'd top's run, with the patched top's netlist as its synthesized netlist
signoff-ecru_pgv_eco: gds-ecru_pgv_eco $(ECO_BUILD)/synth.v | signoff-pgv_port
	@$(run_eco_signoff)

# The project's own checks of what sign-off does not measure, on the final layouts
own-checks: gds-pgv_port gds-ecru_pgv
	@$(MAKE) --no-print-directory xcheck scan-shift check-shapes check-slvt check-macro-clocks check-pin-map check-channels check-floorplan check-north-strip check-spares flat-timing \
		equivalence-final-pgv_port equivalence-bad-input-pgv_port

# The own checks on the ECO'd top, as on release 1.4's, and release 1.4's rebuilt layouts against their digests.
# Every check runs even when one before it fails, and the target fails at the end if any did.
ECO_OWN_CHECKS := check-release-layouts check-shapes-eco check-slvt-eco check-macro-clocks-eco check-pin-map-eco \
	check-channels-eco check-north-strip-eco check-spares-eco check-masks-eco check-frozen-except flat-timing-ecru_pgv_eco \
	equivalence-ecru_pgv_eco equivalence-bad-input-ecru_pgv_eco scan-shift-ecru_pgv_eco xcheck-ecru_pgv_eco

own-checks-eco: gds-pgv_port gds-ecru_pgv_eco $(ECO_BUILD)/synth.v
	@failed=""; for check in $(ECO_OWN_CHECKS); do \
		echo "own-checks-eco: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco: failed:$$failed"; exit 1; fi; echo "own-checks-eco: every check passed"

check-shapes-eco: $(ECO_BUILD)/synth.v $(ECO_BUILD)/5_final.v
	@$(PYTHON) scripts/check_shapes.py $^

check-slvt-eco: gds-pgv_port $(ECO_BUILD)/5_final.def
	@$(PYTHON) scripts/check_slvt.py $(PORT_BUILD)/final.def $(ECO_BUILD)/5_final.def

check-macro-clocks-eco: gds-pgv_port $(ECO_BUILD)/5_final.v
	@$(PYTHON) scripts/check_macro_clocks.py --netlist $(PORT_BUILD)/final.v --expect 4 --netlist $(ECO_BUILD)/5_final.v --expect 8 \
		$(addprefix --lef ,$(CLASS_LEFS) $(PORT_VIEWS)/pgv_port.lef)

check-pin-map-eco: $(ECO_BUILD)/5_final.def
	@$(PYTHON) scripts/pin_map.py check --def $(ECO_BUILD)/5_final.def --map flow/ecru_pgv/pins.map

check-channels-eco: $(ECO_BUILD)/5_final.def
	@$(PYTHON) scripts/check_channels.py --def $(ECO_BUILD)/5_final.def --lef $(PORT_VIEWS)/pgv_port.lef

check-north-strip-eco: $(ECO_BUILD)/5_final.def
	@$(PYTHON) scripts/check_north_strip.py --def $(ECO_BUILD)/5_final.def

# The ECO'd top's spare clusters, the used spares held to the ECO's list of their pins
check-spares-eco: $(ECO_BUILD)/5_final.def $(ECO_BUILD)/eco_list.json
	@$(PYTHON) scripts/check_spares.py --platform $(PLATFORM_DIR) --def $(ECO_BUILD)/5_final.def \
		--eco-list $(ECO_BUILD)/eco_list.json $(addprefix --lef ,$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef)

# The ECO'd top's GDS against release 1.4's, mask by mask: only V1 to M5 may change. It covers what the frozen
# table's except list takes from sign-off: M1 under the new first vias, and V5 to M9 of the changed nets.
# The frozen table's except list, equal to the changed nets of the committed and the built ECO list
check-frozen-except: $(ECO_BUILD)/eco_list.json
	@$(PYTHON) scripts/check_frozen_except.py --config signoff/ecru_pgv_eco.toml --eco-list eco/eco_list.json \
		--eco-list $(ECO_BUILD)/eco_list.json

check-masks-eco: gds-ecru_pgv $(ECO_BUILD)/5_final.gds
	@$(KLAYOUT_PYTHON) scripts/check_masks.py --start $(BUILD)/ecru_pgv/5_final.gds --final $(ECO_BUILD)/5_final.gds \
		--top ecru_pgv --may-change V1,M2,V2,M3,V3,M4,V4,M5

# Spare-cell clusters of both final layouts, and the check's bad inputs derived from them
check-spares: gds-pgv_port gds-ecru_pgv
	@$(PYTHON) scripts/check_spares.py --platform $(PLATFORM_DIR) --def $(PORT_BUILD)/final.def --def $(BUILD)/ecru_pgv/5_final.def \
		$(addprefix --lef ,$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef)
	@$(PYTHON) tests/checks/spares/run_spare_inputs.py --platform $(PLATFORM_DIR) --def $(PORT_BUILD)/final.def \
		--def $(BUILD)/ecru_pgv/5_final.def $(addprefix --lef ,$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef) \
		--work $(BUILD)/checks/spares --jobs 4

# Spare map and fill of both final layouts, as the integration notes print them
SPARE_MAP_SOURCE ?= the development layouts of release 1.4
spare-map: gds-pgv_port gds-ecru_pgv
	@mkdir -p $(BUILD)/docs
	@$(PYTHON) scripts/spare_map.py --platform $(PLATFORM_DIR) --def $(PORT_BUILD)/final.def --def $(BUILD)/ecru_pgv/5_final.def \
		$(addprefix --lef ,$(MACRO_LEFS) $(PORT_VIEWS)/pgv_port.lef) --source "$(SPARE_MAP_SOURCE)" --out $(BUILD)/docs/spare_map.rst

# The partition's clusters as placed in CI
check-spares-placed: $(PORT_BUILD)/2_gpl.odb
	@$(PYTHON) scripts/check_spares.py --platform $(PLATFORM_DIR) --def $(PORT_BUILD)/2_gpl.def $(addprefix --lef ,$(MACRO_LEFS))

# The top's north strip holds the RX ports' buffers alone
check-north-strip: gds-ecru_pgv
	@$(PYTHON) scripts/check_north_strip.py --def $(BUILD)/ecru_pgv/5_final.def

# Placed cells of each level by class: synthesized, clock tree, port buffers, repairs
CLASS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
cell-classes: gds-pgv_port gds-ecru_pgv
	@echo "pgv_port, $(PORT_BUILD)/final.v"
	@$(PYTHON) scripts/cell_classes.py --netlist $(PORT_BUILD)/final.v --def $(PORT_BUILD)/final.def $(addprefix --lef ,$(CLASS_LEFS)) --shift-links
	@echo "ecru_pgv, $(BUILD)/ecru_pgv/5_final.v"
	@$(PYTHON) scripts/cell_classes.py --netlist $(BUILD)/ecru_pgv/5_final.v --def $(BUILD)/ecru_pgv/5_final.def $(addprefix --lef ,$(CLASS_LEFS) $(PORT_BUILD)/abstract/pgv_port.lef)

clean-pgv_port:
	rm -rf $(PORT_BUILD)
