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

# Layout views and parasitics, the constraints of each mode and one session for each timing model,
# then every view read back by OpenROAD. The folder is emptied first, so no model of an earlier
# layout is left beside the new ones, and each model is checked even after one has failed.
VIEWS_OUT = $(BUILD_DIR)/views
VIEWS_ENV =
VIEW_MODELS := $(foreach mode,func shift,$(addprefix $(mode)_,slow typical fast))
run_views = rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)/logs && for view in block func shift $(VIEW_MODELS); do \
	VIEW=$$view VIEWS_DIR=$(VIEWS_OUT) $(VIEWS_ENV) laypnr -no_init -no_splash -exit -threads $(THREADS) \
	-log $(VIEWS_OUT)/logs/$$view.log $(FLOW_DIR)/lib/views.tcl || exit 1; \
	done && status=0 && for view in check $(addprefix check_,$(VIEW_MODELS)); do \
	VIEW=$$view VIEWS_DIR=$(VIEWS_OUT) openroad -no_init -no_splash -exit -threads $(THREADS) \
	-log $(VIEWS_OUT)/logs/$$view.log $(FLOW_DIR)/lib/views.tcl || status=1; \
	done && exit $$status

# the read-back on bad copies of the func slow model, where it must fail
VIEWS_BAD = $(CHECKS_DIR)/bad/views

check-views-bad:
	@passed=""; for fault in slow_arc missing_pin missing_model; do \
	    folder=$(VIEWS_BAD)/$$fault; rm -rf $$folder && mkdir -p $$folder/logs || exit 1; \
	    cp -r $(VIEWS_OUT)/check $(VIEWS_OUT)/$(DESIGN).lef $$folder/ || exit 1; \
	    tclsh tests/cases/liberty_faults.tcl $$fault $(VIEWS_OUT)/$(DESIGN)_func_slow.lib $$folder/$(DESIGN)_func_slow.lib || exit 1; \
	    if VIEW=check_func_slow VIEWS_DIR=$$folder openroad -no_init -no_splash -exit -threads 1 \
	        $(FLOW_DIR)/lib/views.tcl > $$folder/logs/check.log 2>&1; then passed="$$passed $$fault"; fi; \
	    echo "$$fault: $$(grep -m1 '^Error' $$folder/logs/check.log)"; \
	done; \
	test -z "$$passed" || { echo "FAIL $@: the read-back passed$$passed"; exit 1; }
	@echo "PASS $@: the read-back failed on every bad model"

.PHONY: check-views-bad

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
