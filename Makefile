DESIGN ?= schist_ttm
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR ?= flow
THREADS ?= 8
DIE_AREA ?=
SDC_FILE ?= $(wildcard constraints/$(DESIGN)_func.sdc)

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)

export DESIGN BUILD_DIR FLOW_DIR THREADS DIE_AREA SDC_FILE RTL_FILES RTL_INCLUDES

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SETUP := $(FLOW_DIR)/$(DESIGN)/setup.tcl
LIBRARY := $(FLOW_DIR)/lib/common.tcl $(SETUP)

.PHONY: all synth floorplan scan power_grid place ci-flow check equivalence ci picture clean FORCE
all: ci-flow

include tools/tools.mk

# A stage runs again when the content of its inputs or settings changes, not their dates.
# Each stamp holds a hash of its prerequisites and is rewritten only when the hash moves.
define content_stamp
@mkdir -p $(@D) $(LOGS) $(BUILD_DIR)/reports
@{ sha256sum $(sort $(filter-out FORCE,$^)); echo '$(STAGE_SETTINGS)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(STAMPS)/synth.hash: STAGE_SETTINGS = $(THREADS) $(RTL_INCLUDES)
$(STAMPS)/synth.hash: $(RTL_FILES) $(SYNTH_SCRIPT) $(SETUP) $(SDC_FILE) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	$(content_stamp)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	$(run_synthesis)

synth: $(BUILD_DIR)/1_synth.v

# floorplan, scan replacement and power grid
$(STAMPS)/2_1_floorplan.hash: STAGE_SETTINGS = $(DIE_AREA)
$(STAMPS)/2_1_floorplan.hash: $(BUILD_DIR)/1_synth.v $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/$(DESIGN)/floorplan.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.hash
	$(call run_layout,floorplan,2_1_floorplan)

$(STAMPS)/2_2_scan.hash: $(BUILD_DIR)/2_1_floorplan.odb $(FLOW_DIR)/lib/scan_replace.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/2_2_scan.odb: $(STAMPS)/2_2_scan.hash
	$(call run_layout,scan_replace,2_2_scan)

$(STAMPS)/2_3_power_grid.hash: $(BUILD_DIR)/2_2_scan.odb $(FLOW_DIR)/lib/power_grid.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/2_3_power_grid.odb: $(STAMPS)/2_3_power_grid.hash
	$(call run_layout,power_grid,2_3_power_grid)

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
power_grid: $(BUILD_DIR)/2_3_power_grid.odb

# global placement, then scan chains stitched by location
$(STAMPS)/3_1_global_place.hash: $(BUILD_DIR)/2_3_power_grid.odb $(FLOW_DIR)/lib/global_place.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.hash
	$(call run_layout,global_place,3_1_global_place)

$(STAMPS)/3_place.hash: $(BUILD_DIR)/3_1_global_place.odb $(FLOW_DIR)/lib/scan_stitch.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/3_place.hash
	$(call run_layout,scan_stitch,3_place)

place: $(BUILD_DIR)/3_place.odb

# Each stage writes its DEF, and the last one its netlist, beside its database.
$(BUILD_DIR)/%.def: $(BUILD_DIR)/%.odb ;
$(BUILD_DIR)/3_place.v: $(BUILD_DIR)/3_place.odb ;

# floorplan and scan targets on the placed design, or on another DEF given as CHECK_DEF
CHECK_DEF ?= $(BUILD_DIR)/3_place.def

$(STAMPS)/check.hash: $(CHECK_DEF) checks/floorplan_check.tcl $(SETUP) FORCE
	$(content_stamp)

$(BUILD_DIR)/reports/floorplan_check.rpt: $(STAMPS)/check.hash
	$(call run_check,$(CHECK_DEF),$@)

check: $(BUILD_DIR)/reports/floorplan_check.rpt

ci-flow: synth floorplan scan power_grid place check

ci: ci-flow equivalence
	signoff run signoff/$(DESIGN).toml --only lock,design,bench
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def

# picture of the placed layout
$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.def $(FLOW_DIR)/lib/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/picture.log $(FLOW_DIR)/lib/picture.tcl

picture: $(BUILD_DIR)/3_place.png

clean:
	rm -rf $(BUILD_DIR)

FORCE:
