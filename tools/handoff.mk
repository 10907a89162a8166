# Tool command lines of the hand-off views and their read-back

HANDOFF := $(BUILD)/handoff

# Final top that the views describe: from release 1.5 the ECO'd one, HANDOFF_TOP=$(TOP_BUILD)/5_final gives release 1.4's
HANDOFF_TOP ?= $(ECO_BUILD)/5_final
HANDOFF_TOP_ODB ?= $(HANDOFF_TOP).odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP).v
HANDOFF_TOP_DEF ?= $(HANDOFF_TOP).def
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP).gds
HANDOFF_TESTS := $(BUILD)/handoff_tests
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

HANDOFF_NETLISTS := $(HANDOFF)/netlist/ecru_pgv.v $(HANDOFF)/netlist/pgv_port.v
HANDOFF_SPEF := $(HANDOFF)/spef/ecru_pgv.spef $(HANDOFF)/spef/pgv_port.spef
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/ecru_pgv.$(mode).sdc)
# Each mode's views: func keeps its names of release 1.5 (ecru_pgv_SS.lib), shift adds its mode (ecru_pgv_shift_SS.lib)
handoff_tag = $(if $(filter func,$(1)),$(2),$(1)_$(2))
HANDOFF_TAGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_tag,$(mode),$(corner))))
HANDOFF_LIBS := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/lib/ecru_pgv_$(tag).lib)
HANDOFF_BOUNDARY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/ecru_pgv.$(mode).boundary_$(corner).sdc))
HANDOFF_FLAT := $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF)/checks/flat_ports_$(tag).txt)
HANDOFF_SCAN_EN := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/scan_en_$(corner).txt)
HANDOFF_VIEW_SCRIPTS := flow/handoff/liberty.tcl flow/handoff/flat_design.tcl flow/handoff/hold_tables.tcl
HANDOFF_UNCONSTRAINED := flow/handoff/unconstrained.txt
HANDOFF_VIEWS := $(HANDOFF)/gds/ecru_pgv.gds $(HANDOFF)/lef/ecru_pgv.lef $(HANDOFF_LIBS) $(HANDOFF_BOUNDARY) \
	$(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/README.rst

# Flat port slacks are kept for the read-back, which make would otherwise delete as intermediate files
.SECONDARY: $(HANDOFF_FLAT)

.PHONY: handoff handoff-views handoff-scan-en check-handoff check-handoff-timing check-handoff-instances \
        check-handoff-spef check-handoff-bad-inputs handoff-read-back handoff-view-session handoff-scan-en-session \
        gds-picture

handoff: handoff-views handoff-scan-en check-handoff

handoff-views: $(HANDOFF_VIEWS)

# One router session of the hand-off: $(1) script, $(2) log name, $(3) more environment, $(4) log folder
handoff_session = \
	mkdir -p $(or $(4),$(HANDOFF)/logs) && \
	HANDOFF=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" $(3) \
	laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(or $(4),$(HANDOFF)/logs)/$(2).log $(1) \
	> $(or $(4),$(HANDOFF)/logs)/$(2).out 2>&1 \
	|| { tail -20 $(or $(4),$(HANDOFF)/logs)/$(2).out; echo "handoff: $(2) failed, see $(or $(4),$(HANDOFF)/logs)/$(2).out"; exit 1; }; \
	grep -h "^handoff:\|^flat:\|^read-back:" $(or $(4),$(HANDOFF)/logs)/$(2).out

# Merged GDS and final netlists, as the layout wrote them
$(HANDOFF)/gds/ecru_pgv.gds: $(HANDOFF_TOP_GDS)
	@mkdir -p $(dir $@)
	@cp $< $@
	@echo "handoff: copied $< to $@"

$(HANDOFF)/netlist/ecru_pgv.v: $(HANDOFF_TOP_ODB)
	@mkdir -p $(dir $@)
	@cp $(HANDOFF_TOP_NETLIST) $@
	@echo "handoff: copied $(HANDOFF_TOP_NETLIST) to $@"

$(HANDOFF)/netlist/pgv_port.v: $(PORT_BUILD)/final.odb
	@mkdir -p $(dir $@)
	@cp $(PORT_BUILD)/final.v $@
	@echo "handoff: copied $(PORT_BUILD)/final.v to $@"

# Wires of each level, extracted as flat timing extracts them
$(HANDOFF)/spef/ecru_pgv.spef: $(HANDOFF_TOP_ODB) $(PORT_VIEWS)/pgv_port.lef flow/ecru_pgv/flat_spef.tcl $(MACRO_STAMP)
	@mkdir -p $(dir $@)
	@$(call handoff_session,flow/ecru_pgv/flat_spef.tcl,spef_ecru_pgv,SPEF_DB=$< SPEF_OUT=$@ \
		PORT_LEF=$(PORT_VIEWS)/pgv_port.lef PORT_LIB=$(PORT_VIEWS)/pgv_port_SS.lib)

$(HANDOFF)/spef/pgv_port.spef: $(PORT_BUILD)/final.odb flow/ecru_pgv/flat_spef.tcl $(MACRO_STAMP)
	@mkdir -p $(dir $@)
	@$(call handoff_session,flow/ecru_pgv/flat_spef.tcl,spef_pgv_port,SPEF_DB=$< SPEF_OUT=$@)

# Abstract with pins, obstructions through M7 and the M8 and M9 supply pins
$(HANDOFF)/lef/ecru_pgv.lef: $(HANDOFF_TOP_ODB) $(PORT_VIEWS)/pgv_port.lef flow/handoff/lef.tcl $(MACRO_STAMP)
	@$(call handoff_session,flow/handoff/lef.tcl,lef,HANDOFF_DB=$< PORT_LEF=$(PORT_VIEWS)/pgv_port.lef)

# Constraints of each mode, written whole from the final top as sign-off reads it
$(HANDOFF_SDC): $(HANDOFF)/sdc/ecru_pgv.%.sdc: $(HANDOFF_TOP_ODB) $(HANDOFF)/spef/ecru_pgv.spef flow/handoff/sdc.tcl \
		constraints/ecru_pgv.%.sdc constraints/ecru_pgv.common.sdc $(PORT_VIEWS)/pgv_port.lef $(MACRO_STAMP)
	@$(call handoff_session,flow/handoff/sdc.tcl,sdc_$*,HANDOFF_MODE=$* HANDOFF_DB=$(HANDOFF_TOP_ODB) \
		PORT_LEF=$(PORT_VIEWS)/pgv_port.lef PORT_LIB=$(PORT_VIEWS)/pgv_port_SS.lib)

# Timing view of each mode and corner, one corner a session, with its boundary constraints and the flat port slacks
$(HANDOFF)/lib/ecru_pgv_%.lib $(HANDOFF)/sdc/ecru_pgv.func.boundary_%.sdc $(HANDOFF)/checks/flat_ports_%.txt: \
		$(HANDOFF)/sdc/ecru_pgv.func.sdc $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_VIEW_SCRIPTS) $(MACRO_STAMP)
	@$(call handoff_session,flow/handoff/liberty.tcl,liberty_$*,HANDOFF_CORNER=$*)

$(HANDOFF)/lib/ecru_pgv_shift_%.lib $(HANDOFF)/sdc/ecru_pgv.shift.boundary_%.sdc $(HANDOFF)/checks/flat_ports_shift_%.txt: \
		$(HANDOFF)/sdc/ecru_pgv.shift.sdc $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_VIEW_SCRIPTS) $(MACRO_STAMP)
	@$(call handoff_session,flow/handoff/liberty.tcl,liberty_shift_$*,HANDOFF_CORNER=$* HANDOFF_MODE=shift)

# Arrival and transition of scan_en at every scan enable, with scan_en free, one corner a session
handoff-scan-en: $(HANDOFF_SCAN_EN)

$(HANDOFF)/checks/scan_en_%.txt: $(HANDOFF)/sdc/ecru_pgv.shift.sdc $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) \
		flow/handoff/scan_enable.tcl flow/handoff/flat_design.tcl $(MACRO_STAMP)
	@$(call handoff_session,flow/handoff/scan_enable.tcl,scan_en_$*,HANDOFF_CORNER=$*)
	@cat $@

# Notes for the parent's designers
$(HANDOFF)/README.rst: flow/handoff/README.rst
	@mkdir -p $(dir $@)
	@cp $< $@

# Read-back of the LEF and one mode's timing view at one corner, compared with flat timing of the same ports:
# $(1) LEF, $(2) Liberty, $(3) boundary constraints, $(4) corner, $(5) flat port slacks, $(6) output folder, $(7) block,
# $(8) mode, $(9) list of ports left unconstrained
handoff_read_back = \
	$(call handoff_session,flow/handoff/read_views.tcl,read_back_$(call handoff_tag,$(8),$(4)),HANDOFF_LEF=$(1) \
		HANDOFF_LIB=$(2) HANDOFF_BOUNDARY=$(3) HANDOFF_CORNER=$(4) HANDOFF_BLOCK=$(7) \
		HANDOFF_PORTS=$(6)/view_ports_$(call handoff_tag,$(8),$(4)).txt,$(6)) && \
	$(PYTHON) scripts/check_handoff.py timing --corner $(4) --mode $(8) --flat $(5) \
		--view $(6)/view_ports_$(call handoff_tag,$(8),$(4)).txt --constraints $(3) --unconstrained $(9) \
		--report $(6)/timing_$(call handoff_tag,$(8),$(4)).txt

check-handoff: check-handoff-timing check-handoff-instances check-handoff-spef

check-handoff-timing: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),check-handoff-timing-$(mode)-$(corner)))

check-handoff-timing-func-%: $(HANDOFF)/lef/ecru_pgv.lef $(HANDOFF)/lib/ecru_pgv_%.lib $(HANDOFF)/sdc/ecru_pgv.func.boundary_%.sdc \
		$(HANDOFF)/checks/flat_ports_%.txt $(HANDOFF_UNCONSTRAINED)
	@$(call handoff_read_back,$<,$(HANDOFF)/lib/ecru_pgv_$*.lib,$(HANDOFF)/sdc/ecru_pgv.func.boundary_$*.sdc,$*,$(HANDOFF)/checks/flat_ports_$*.txt,$(HANDOFF)/checks,ecru_pgv,func,$(HANDOFF_UNCONSTRAINED))

check-handoff-timing-shift-%: $(HANDOFF)/lef/ecru_pgv.lef $(HANDOFF)/lib/ecru_pgv_shift_%.lib \
		$(HANDOFF)/sdc/ecru_pgv.shift.boundary_%.sdc $(HANDOFF)/checks/flat_ports_shift_%.txt $(HANDOFF_UNCONSTRAINED)
	@$(call handoff_read_back,$<,$(HANDOFF)/lib/ecru_pgv_shift_$*.lib,$(HANDOFF)/sdc/ecru_pgv.shift.boundary_$*.sdc,$*,$(HANDOFF)/checks/flat_ports_shift_$*.txt,$(HANDOFF)/checks,ecru_pgv,shift,$(HANDOFF_UNCONSTRAINED))

# Instances of both netlists against the merged GDS, master by master
check-handoff-instances: $(HANDOFF)/gds/ecru_pgv.gds $(HANDOFF_NETLISTS)
	@$(KLAYOUT_PYTHON) scripts/check_handoff.py instances --top ecru_pgv --gds $(HANDOFF)/gds/ecru_pgv.gds \
		$(addprefix --netlist ,$(HANDOFF_NETLISTS))

# Parasitics of every net of each level
check-handoff-spef: $(HANDOFF_NETLISTS) $(HANDOFF_SPEF)
	@$(PYTHON) scripts/check_handoff.py spef --top ecru_pgv --netlist $(HANDOFF)/netlist/ecru_pgv.v --spef $(HANDOFF)/spef/ecru_pgv.spef
	@$(PYTHON) scripts/check_handoff.py spef --top pgv_port --netlist $(HANDOFF)/netlist/pgv_port.v --spef $(HANDOFF)/spef/pgv_port.spef

# Read-back of given views, for the bad-input tests: READ_BACK_LEF, _LIB, _BOUNDARY, _CORNER, _FLAT, _OUT, _BLOCK,
# _MODE and _UNCONSTRAINED
READ_BACK_MODE ?= func
handoff-read-back:
	@$(call handoff_read_back,$(READ_BACK_LEF),$(READ_BACK_LIB),$(READ_BACK_BOUNDARY),$(READ_BACK_CORNER),$(READ_BACK_FLAT),$(READ_BACK_OUT),$(READ_BACK_BLOCK),$(READ_BACK_MODE),$(READ_BACK_UNCONSTRAINED))

# The view session on a small netlist, for the bad-input tests of its stops: VIEW_SESSION_OUT, _CORNER, _NETLIST,
# _BLOCK, _SDC and, if given, _HOLD_LIB, the Liberty file whose hold tables are compared in place of the one written
handoff-view-session:
	@$(call handoff_session,flow/handoff/liberty.tcl,view_session,HANDOFF=$(VIEW_SESSION_OUT) \
		HANDOFF_CORNER=$(VIEW_SESSION_CORNER) HANDOFF_NETLIST=$(VIEW_SESSION_NETLIST) HANDOFF_BLOCK=$(VIEW_SESSION_BLOCK) \
		HANDOFF_SDC=$(VIEW_SESSION_SDC) $(if $(VIEW_SESSION_HOLD_LIB),HANDOFF_HOLD_LIB=$(VIEW_SESSION_HOLD_LIB)),$(VIEW_SESSION_OUT))

# The scan_en report on a small netlist, for its bad-input tests: SCAN_EN_OUT, _CORNER, _NETLIST, _BLOCK and _SDC
handoff-scan-en-session:
	@$(call handoff_session,flow/handoff/scan_enable.tcl,scan_en,HANDOFF=$(SCAN_EN_OUT) HANDOFF_CORNER=$(SCAN_EN_CORNER) \
		HANDOFF_NETLIST=$(SCAN_EN_NETLIST) HANDOFF_BLOCK=$(SCAN_EN_BLOCK) HANDOFF_SDC=$(SCAN_EN_SDC),$(SCAN_EN_OUT))
	@cat $(SCAN_EN_OUT)/checks/scan_en_$(SCAN_EN_CORNER).txt

# Each read-back check on a good and on bad inputs of its own
check-handoff-bad-inputs:
	@$(PYTHON) tests/checks/handoff_inputs.py --make "$(MAKE) --no-print-directory" \
		--klayout-python "$(KLAYOUT_PYTHON)" --out $(HANDOFF_TESTS)

# Picture of the merged GDS with every level drawn: M1, M3 and M4, and the outlines of the cells
gds-picture: $(HANDOFF)/gds/ecru_pgv.gds scripts/gds_picture.py
	@$(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $< --out runs/ecru_pgv_gds.png --width 2400 \
		--layer 19/0:#c0c0c0 --layer 30/0:#50a050 --layer 40/0:#e09030 --outline 235/0:#000000
