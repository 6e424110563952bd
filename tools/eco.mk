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

$(ECO_DIR)/final.def $(ECO_DIR)/final.v: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(FLOW_DIR)/lib/gds_merge.py $(SETUP)
	klayout -zz -r $(FLOW_DIR)/lib/gds_merge.py -rd technology=$(call setup_value,klayout_technology) \
	    -rd def_file=$< -rd gds_file=$@.new -rd top=$(DESIGN) \
	    -rd lef_files="$(call setup_value,tech_lef) $(call setup_value,cell_lef) $(call setup_value,macro_lefs)" \
	    -rd cell_gds="$(call setup_value,cell_gds)" 2>&1 | tee $(ECO_DIR)/logs/gds.log
	mv $@.new $@

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.v $(ECO_DIR)/synth.v

# no withdrawn cell in a netlist or a GDS, on the ECO's by default
WITHDRAWN_NETLIST ?= $(ECO_DIR)/final.v
WITHDRAWN_GDS ?= $(ECO_DIR)/final.gds

check-withdrawn-cells:
	$(call check_step,$@,$(CHECKS_DIR)/withdrawn_cells.log,$(PYTHON_EXE) checks/withdrawn_cells.py \
	    --netlist $(WITHDRAWN_NETLIST) --gds $(WITHDRAWN_GDS) --cells $(call eco_value,withdrawn_cells))
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/withdrawn_cells.log)"

# the ECO's whole sign-off, then its own check, each run to its end
eco-signoff: eco
	status=0; \
	signoff run signoff/$(DESIGN)_eco.toml || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells || status=1; \
	exit $$status

.PHONY: eco eco-signoff check-withdrawn-cells
