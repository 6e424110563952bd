# Synthesis is gatesyn, layout is laypnr, equivalence is eqcheck.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

SYNTH_SCRIPT := tools/synth.tcl

# options of the layout tool's own, which the layout scripts take through tool_options
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
LIBRARY += $(LAYOUT_HOOKS)

define run_synthesis
rm -rf $(BUILD_DIR)/synth_stages
gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(LOGS)/1_synth.log
endef

# $(1) is the stage script in flow/lib, $(2) the stage name
define run_layout
laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(2).log $(FLOW_DIR)/lib/$(1).tcl
endef

# $(1) is a script outside the stage list, $(2) its log name
define run_layout_script
laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/$(2).log $(1)
endef

# layout views and parasitics, one session for each timing view, then the views read back by OpenROAD
run_views = mkdir -p $(BUILD_DIR)/views/logs && for view in block slow typical fast; do VIEW=$$view laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD_DIR)/views/logs/$$view.log $(FLOW_DIR)/lib/views.tcl || exit 1; done && VIEW=check openroad -no_init -no_splash -exit -threads $(THREADS) -log $(BUILD_DIR)/views/logs/check.log $(FLOW_DIR)/lib/views.tcl

# $(1) is the placed DEF, $(2) the report
define run_check
CHECK_DEF=$(1) laypnr -no_init -no_splash -exit -threads 1 checks/floorplan_check.tcl 2>&1 | tee $(2).new
mv $(2).new $(2)
endef

# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# build folder with its inputs one level down.
EQCHECK_DIR := $(BUILD_DIR)/eqcheck

$(STAMPS)/eqcheck.hash: $(BUILD_DIR)/3_place.v $(RTL_FILES) tools/eqcheck.tcl $(SETUP) FORCE
	$(content_stamp)

$(EQCHECK_DIR)/pass: $(STAMPS)/eqcheck.hash
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	cp -r $(BUILD_DIR)/synth_stages $(EQCHECK_DIR)/in/stages
	EQCHECK_DIR=$(EQCHECK_DIR) NETLIST=$(BUILD_DIR)/3_place.v gatesyn tools/eqcheck.tcl 2>&1 | tee $(LOGS)/eqcheck_prepare.log
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml 2>&1 | tee $(abspath $(LOGS))/eqcheck.log
	touch $@

equivalence: $(EQCHECK_DIR)/pass

include tools/bench.mk
include tools/checks.mk
include tools/eco.mk
