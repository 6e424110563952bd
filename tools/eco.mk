# The ECO runs on laypnr from the frozen database, which it only reads, and writes into build/eco.
ECO_DIR := build/eco
ECO_SETUP := eco/setup.tcl
ECO_RULES := $(foreach rc,max nom min,$(ECO_DIR)/kit/rcx_patterns_update_$(rc).rules)
ECO_THREADS ?= 4
eco_value = $(shell echo 'source $(ECO_SETUP); puts [join $$$(1)]' | tclsh)

$(ECO_RULES) &: eco/scale_rules.tcl $(ECO_SETUP) $(SETUP)
	tclsh eco/scale_rules.tcl $(ECO_DIR)/kit

$(ECO_DIR)/synth.v: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(@D)
	cp $< $@

$(ECO_DIR)/final.odb: $(BUILD_DIR)/6_final.odb $(ECO_RULES) $(ECO_SETUP) flow/schist_ttm/eco.tcl $(LIBRARY)
	@mkdir -p $(ECO_DIR)/logs
	BUILD_DIR=$(ECO_DIR) THREADS=$(ECO_THREADS) laypnr -no_init -no_splash -exit -threads $(ECO_THREADS) \
	    -log $(ECO_DIR)/logs/eco.log flow/schist_ttm/eco.tcl

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/frozen.toml: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(FLOW_DIR)/lib/gds_merge.py $(SETUP)
	klayout -zz -r $(FLOW_DIR)/lib/gds_merge.py -rd technology=$(call setup_value,klayout_technology) \
	    -rd def_file=$< -rd gds_file=$@.new -rd top=$(DESIGN) \
	    -rd lef_files="$(call setup_value,tech_lef) $(call setup_value,cell_lef) $(call setup_value,macro_lefs)" \
	    -rd cell_gds="$(call setup_value,cell_gds)" 2>&1 | tee $(ECO_DIR)/logs/gds.log
	mv $@.new $@

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/synth.v $(ECO_DIR)/frozen.toml

# Hand-off views of the ECO database, each corner extracted with the update's rules of its RC corner.
# They are written from whatever build/eco holds and never remake the ECO.
eco-views: VIEWS_OUT = $(ECO_DIR)/views
eco-views: VIEWS_ENV = VIEWS_DATABASE=$(ECO_DIR)/final.odb VIEWS_GDS=$(ECO_DIR)/final.gds \
    VIEWS_RULES="slow $(word 1,$(ECO_RULES)) typical $(word 2,$(ECO_RULES)) fast $(word 3,$(ECO_RULES))"
eco-views: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	$(run_views)

.PHONY: eco-views

# no withdrawn cell in a netlist or a GDS, on the ECO's by default
WITHDRAWN_NETLIST ?= $(ECO_DIR)/final.v
WITHDRAWN_GDS ?= $(ECO_DIR)/final.gds

check-withdrawn-cells:
	$(call check_step,$@,$(CHECKS_DIR)/withdrawn_cells.log,$(PYTHON_EXE) checks/withdrawn_cells.py \
	    --netlist $(WITHDRAWN_NETLIST) --gds $(WITHDRAWN_GDS) --cells $(call eco_value,withdrawn_cells))
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/withdrawn_cells.log)"

# the project's own checks on the ECO's netlist, database and GDS
ECO_CHECKS := CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_LAYOUT=$(ECO_DIR)/final.odb CHECK_GDS=$(ECO_DIR)/final.gds \
    CHECK_RULES=$(word 2,$(ECO_RULES)) CHECKS_DIR=build/checks-eco

eco-checks: eco
	@status=0; \
	$(MAKE) --no-print-directory checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells CHECKS_DIR=build/checks-eco || status=1; \
	exit $$status

# the ECO's whole sign-off, then its own checks, each run to its end
eco-signoff: eco eco-views
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

.PHONY: eco eco-checks eco-signoff check-withdrawn-cells
