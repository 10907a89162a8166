# Router command line of the integration figures

DOCS_BUILD := $(BUILD)/docs
DOCS_THREADS ?= 4
TOP_RUN ?= ecru_pgv_eco-4
PORT_RUN ?= pgv_port-route-9
# The top that the tables describe: from release 1.5 the ECO'd one
FIGURES_TOP_BUILD ?= $(ECO_BUILD)
# A document whose generated tables are replaced in place, such as doc/integration.rst (none unless given)
FIGURES_DOC ?=

.PHONY: integration-figures

# Clock arrivals at SS, TT and FF on the final top, then every table from the final DEFs and those arrivals.
# Both databases are only read; no layout stage runs.
integration-figures:
	@for file in $(FIGURES_TOP_BUILD)/5_final.odb $(FIGURES_TOP_BUILD)/5_final.def $(PORT_BUILD)/final.def \
		$(foreach corner,SS TT FF,$(PORT_BUILD)/abstract/pgv_port_$(corner).lib); do \
		[ -f $$file ] || { echo "integration-figures: $$file is missing"; exit 1; }; done
	@mkdir -p $(DOCS_BUILD)
	@echo "integration-figures: clock arrivals on $(FIGURES_TOP_BUILD)/5_final.odb, log $(DOCS_BUILD)/clock_arrivals.log"
	@TOP_BUILD=$(FIGURES_TOP_BUILD) PORT_VIEWS=$(PORT_BUILD)/abstract DOCS_BUILD=$(DOCS_BUILD) \
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(MACRO_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
	laypnr -threads $(DOCS_THREADS) -no_init -no_splash -exit -log $(DOCS_BUILD)/clock_arrivals.log \
		scripts/integration_figures.tcl > $(DOCS_BUILD)/clock_arrivals.out 2>&1 \
	|| { tail -20 $(DOCS_BUILD)/clock_arrivals.out; echo "integration-figures: the clock arrivals failed"; exit 1; }
	@grep -h "^integration:\|^flow: FAIL" $(DOCS_BUILD)/clock_arrivals.out
	@$(PYTHON) scripts/integration_figures.py --top-def $(FIGURES_TOP_BUILD)/5_final.def --port-def $(PORT_BUILD)/final.def \
		--arrivals $(DOCS_BUILD)/clock_arrivals.txt --top-run $(TOP_RUN) --port-run $(PORT_RUN) \
		--out $(DOCS_BUILD)/integration_figures.rst $(if $(FIGURES_DOC),--update $(FIGURES_DOC))
