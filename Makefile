DESIGN ?= schist_ttm
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/$(DESIGN)
FLOW_DIR ?= flow
THREADS ?= 8
DIE_AREA ?=
SDC_FILE ?= $(wildcard constraints/$(DESIGN)_func.sdc)
SHIFT_SDC_FILE ?= $(wildcard constraints/$(DESIGN)_shift.sdc)

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))' 2>/dev/null)
RTL_FILES ?= $(call design_list,files)
RTL_INCLUDES ?= $(call design_list,inc)

export DESIGN BUILD_DIR FLOW_DIR THREADS DIE_AREA SDC_FILE SHIFT_SDC_FILE RTL_FILES RTL_INCLUDES

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
SETUP := $(FLOW_DIR)/$(DESIGN)/setup.tcl
# other designs' settings and scripts that a design's setup or clock script sources
SETUP_INCLUDES ?=
LIBRARY := $(FLOW_DIR)/lib/common.tcl $(SETUP) $(SETUP_INCLUDES)

.PHONY: all synth floorplan scan power_grid place ci-flow check equivalence ci ci-function ci-levels ci-sp picture views signoff frozen-signoff region-trial merge-region merge-figures placement-figures power_sources closing-eco clean FORCE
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

# supply sources for sign-off's IR drop analysis, read off the grid
$(BUILD_DIR)/power_sources.toml: $(BUILD_DIR)/2_3_power_grid.def flow/lib/power_sources.py
	python3 flow/lib/power_sources.py $< $(call setup_value,supply_pin_layer) \
	    $$(echo 'source $(SETUP); puts [expr {$$ring_width / 2.0}]' | tclsh) $@

floorplan: $(BUILD_DIR)/2_1_floorplan.odb
scan: $(BUILD_DIR)/2_2_scan.odb
power_grid: $(BUILD_DIR)/2_3_power_grid.odb
power_sources: $(BUILD_DIR)/power_sources.toml

# spare cells fixed on the grid, for a design whose global placement opens them (PLACE_INPUT=2_4_spares)
PLACE_INPUT ?= 2_3_power_grid
SPARE_SETTINGS ?= $(FLOW_DIR)/$(DESIGN)/spares.tcl
export PLACE_INPUT

$(STAMPS)/2_4_spares.hash: $(BUILD_DIR)/2_3_power_grid.odb $(FLOW_DIR)/lib/spare_cells.tcl $(SPARE_SETTINGS) $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/2_4_spares.odb: $(STAMPS)/2_4_spares.hash
	$(call run_layout,spare_cells,2_4_spares)

spares: $(BUILD_DIR)/2_4_spares.odb

# every spare in each later database as the spare stage left it
SPARE_CHECK_STAGES = 3_1_global_place 3_place 3_2_resize 4_1_cts 4_cts 5_1_grt 5_2_route 5_route \
    $(filter-out 5_route,$(FINAL_INPUT)) 6_final

spares-check:
	@mkdir -p $(LOGS)
	for stage in $(SPARE_CHECK_STAGES); do \
	    SPARES_STAGE=$$stage $(call run_layout_script,$(FLOW_DIR)/lib/spare_check.tcl,spares_check_$$stage) || exit 1; \
	done

# the check on a copy with one spare moved and one spare input off its tie, where it must fail
SPARE_FAULT_DIR = $(BUILD_DIR)/bad/spares

spares-check-bad:
	@rm -rf $(SPARE_FAULT_DIR) && mkdir -p $(SPARE_FAULT_DIR)/reports $(SPARE_FAULT_DIR)/logs
	@cp $(BUILD_DIR)/reports/2_4_spares_cells.txt $(SPARE_FAULT_DIR)/reports/
	@SPARE_FAULT_DIR=$(SPARE_FAULT_DIR) $(call run_layout_script,tests/cases/spare_faults.tcl,spare_faults) > /dev/null
	@if SPARES_STAGE=bad BUILD_DIR=$(SPARE_FAULT_DIR) $(call run_layout_script,$(FLOW_DIR)/lib/spare_check.tcl,spares_check_bad) \
	    > $(SPARE_FAULT_DIR)/check.log 2>&1; then echo "FAIL $@: the check passed the damaged copy"; exit 1; fi
	@grep -h '^FAIL:' $(SPARE_FAULT_DIR)/reports/spares_bad.rpt
	@echo "PASS $@: the check failed on the damaged copy"

.PHONY: spares spares-check spares-check-bad

# global placement, then scan chains stitched by location
$(STAMPS)/3_1_global_place.hash: $(BUILD_DIR)/$(PLACE_INPUT).odb $(FLOW_DIR)/lib/global_place.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_1_global_place.odb: $(STAMPS)/3_1_global_place.hash
	$(call run_layout,global_place,3_1_global_place)

$(STAMPS)/3_place.hash: $(BUILD_DIR)/3_1_global_place.odb $(FLOW_DIR)/lib/scan_stitch.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/3_place.hash
	$(call run_layout,scan_stitch,3_place)

place: $(BUILD_DIR)/3_place.odb

# port buffers and design repair after stitching
$(STAMPS)/3_2_resize.hash: $(BUILD_DIR)/3_place.odb $(FLOW_DIR)/lib/resize.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/3_2_resize.odb: $(STAMPS)/3_2_resize.hash
	$(call run_layout,resize,3_2_resize)

resize: $(BUILD_DIR)/3_2_resize.odb

# clock trees, then timing repair in both modes
$(STAMPS)/4_1_cts.hash: $(BUILD_DIR)/3_2_resize.odb $(FLOW_DIR)/lib/cts.tcl $(FLOW_DIR)/$(DESIGN)/clock.tcl $(LIBRARY) $(SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/4_1_cts.odb: $(STAMPS)/4_1_cts.hash
	$(call run_layout,cts,4_1_cts)

$(STAMPS)/4_cts.hash: $(BUILD_DIR)/4_1_cts.odb $(FLOW_DIR)/lib/cts_repair.tcl $(LIBRARY) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/4_cts.hash
	$(call run_layout,cts_repair,4_cts)

cts: $(BUILD_DIR)/4_cts.odb

# global route with antenna diodes, detailed route, fill
$(STAMPS)/5_1_grt.hash: $(BUILD_DIR)/4_cts.odb $(FLOW_DIR)/lib/global_route.tcl $(LIBRARY) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_1_grt.odb: $(STAMPS)/5_1_grt.hash
	$(call run_layout,global_route,5_1_grt)

$(STAMPS)/5_2_route.hash: $(BUILD_DIR)/5_1_grt.odb $(FLOW_DIR)/lib/detail_route.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_2_route.odb: $(STAMPS)/5_2_route.hash
	$(call run_layout,detail_route,5_2_route)

$(STAMPS)/5_route.hash: $(BUILD_DIR)/5_2_route.odb $(FLOW_DIR)/lib/fill.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/5_route.hash
	$(call run_layout,fill,5_route)

grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb

# closing ECO on the routed database, for a design whose last violations it fixes (FINAL_INPUT=5_3_eco)
FINAL_INPUT ?= 5_route
export FINAL_INPUT

$(STAMPS)/5_3_eco.hash: $(BUILD_DIR)/5_route.odb $(FLOW_DIR)/lib/closing_eco.tcl $(LIBRARY) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/5_3_eco.hash
	$(call run_layout,closing_eco,5_3_eco)

closing-eco: $(BUILD_DIR)/5_3_eco.odb

# final database, netlist and DEF
$(STAMPS)/6_final.hash: $(BUILD_DIR)/$(FINAL_INPUT).odb $(FLOW_DIR)/lib/final.tcl $(LIBRARY) FORCE
	$(content_stamp)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/6_final.hash
	$(call run_layout,final,6_final)

$(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb ;

final: $(BUILD_DIR)/6_final.odb

# GDS merged from the final DEF and the layouts of the kit's cells and SRAMs
setup_value = $(shell echo 'source $(SETUP); puts [join $$$(1)]' | tclsh)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def $(FLOW_DIR)/lib/gds_merge.py $(SETUP)
	klayout -zz -r $(FLOW_DIR)/lib/gds_merge.py -rd technology=$(call setup_value,klayout_technology) \
	    -rd def_file=$< -rd gds_file=$@.new -rd top=$(call setup_value,top) \
	    -rd lef_files="$(call setup_value,tech_lef) $(call setup_value,cell_lef) $(call setup_value,macro_lefs)" \
	    -rd cell_gds="$(call setup_value,cell_gds)" 2>&1 | tee $(LOGS)/6_gds.log
	mv $@.new $@

gds: $(BUILD_DIR)/6_final.gds

# views for chip integration
views: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds ; $(run_views)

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

# the testbench's sign-off, the released levels and the single-port level side by side
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function ci-levels ci-sp

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 4

ci-levels: ci-flow equivalence
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/3_place.def
	$(MAKE) --no-print-directory macro-pins-check macro-pins-check-bad MACRO_PINS_NETLISTS=$(BUILD_DIR)/1_synth.v
	$(MAKE) --no-print-directory compact-ci
	$(MAKE) --no-print-directory fast-ci
	$(MAKE) --no-print-directory lp-ci

ci-sp:
	$(MAKE) --no-print-directory sp-ci
	$(MAKE) --no-print-directory sp-port-check
	$(MAKE) --no-print-directory sp-lockstep

# pictures of the placed and the final layout
$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.def $(FLOW_DIR)/lib/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/picture_$*.log $(FLOW_DIR)/lib/picture.tcl

picture: $(BUILD_DIR)/3_place.png $(BUILD_DIR)/6_final.png

# the final layout with its spare groups marked
$(BUILD_DIR)/6_final_spares.png: $(BUILD_DIR)/6_final.def $(FLOW_DIR)/lib/spare_picture.tcl $(FLOW_DIR)/lib/spare_overlay.py
	@mkdir -p $(BUILD_DIR)/pictures
	PICTURE_DEF=$< PICTURE_BASE=$(BUILD_DIR)/pictures/base.png PICTURE_SPARES=$(BUILD_DIR)/pictures/spares.png \
	    PICTURE_EMPTY=$(BUILD_DIR)/pictures/empty.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/picture_spares.log $(FLOW_DIR)/lib/spare_picture.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/lib/spare_overlay.py $(BUILD_DIR)/pictures/base.png $(BUILD_DIR)/pictures/spares.png \
	    $(BUILD_DIR)/pictures/empty.png $@

spare-picture: $(BUILD_DIR)/6_final_spares.png

.PHONY: spare-picture

# The whole sign-off of the frozen block, of its kit-update ECO, of the compact derivative, of the
# 125 MHz grade, of its low-power level, of the metal-only change on the last two and of the
# single-port lookup derivative, on layouts rebuilt from the sources. Each level's layout is made once,
# before its own sign-off and its change. Each sign-off runs the project's own checks after it, whatever
# its verdict, and any failing fails the target. SIGNOFF_FLAGS=--release applies the release bars.
# Memory sets SIGNOFF_LEVELS, the jobs side by side (checks/README.rst, section Memory of make signoff).
# The databases that a chip takes sign off first. The single-port derivative takes longest, so its
# layout is made before the others and its sign-off starts first. Listed as sp-signoff, it would wait
# behind the goals after it once its layout ends.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS ?= 2
SIGNOFF_MEMORY := $(BUILD_DIR)/signoff-memory.csv

signoff: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/6_final.png views sp-layout
	@python3 checks/memory_use.py $(SIGNOFF_MEMORY) & sampler=$$!; start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_LEVELS) --output-sync=target sp-signoff-run eco-signoff compact-eco-signoff \
	    lp-eco-signoff frozen-signoff compact-signoff fast-signoff lp-signoff || status=1; \
	$(MAKE) --no-print-directory macro-pins-check sp-macro-pins-check macro-pins-check-bad || status=1; \
	kill $$sampler; wait $$sampler || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s for the eight sign-offs, $(SIGNOFF_LEVELS) side by side"; \
	cat $(SIGNOFF_MEMORY).peaks || status=1; \
	exit $$status

# Lookup macro pins: no input of a lookup macro, clock pins excepted, is reached through combinational
# cells from a register with an asynchronous reset (specification, section Resets).
MACRO_PINS_DIR ?= build/checks/macro-pins
MACRO_PINS_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach master,RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist, \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib)
MACRO_PINS_NETLISTS ?= build/schist_ttm/1_synth.v build/schist_ttm/6_final.v build/eco/synth.v build/eco/final.v \
    $(foreach level,compact fast lp,build/schist_ttm_$(level)/1_synth.v build/schist_ttm_$(level)/6_final.v) \
    $(foreach level,compact_eco lp_eco,build/schist_ttm_$(level)/1_synth.v build/schist_ttm_$(level)/final.v)
SP_MACRO_PINS_NETLISTS ?= build/schist_ttm_sp/1_synth.v build/schist_ttm_sp/6_final.v
MACRO_PINS_BAD := tests/cases/macro_pins_bad.v

# $(1) names the target, $(2) lists the netlists, $(3) is the lookup macro's cell and $(4) the count of lookup macros
define macro_pins_run
@mkdir -p $(MACRO_PINS_DIR)
@failed=0; for netlist in $(2); do \
    name=$$(echo $$netlist | sed 's|^build/||; s|\.v$$||; s|/|_|g'); \
    rm -f $(MACRO_PINS_DIR)/$$name.rpt; \
    python3 checks/macro_pins.py --netlist $$netlist $(addprefix --liberty ,$(MACRO_PINS_LIBERTY)) --macro $(3) \
        --expect $(4) --report $(MACRO_PINS_DIR)/$$name.rpt > $(MACRO_PINS_DIR)/$$name.log 2>&1; status=$$?; \
    verdict=$$(tail -1 $(MACRO_PINS_DIR)/$$name.log); \
    echo "  $$netlist: $$verdict"; \
    case "$$verdict" in "PASS macro-pins: "*) [ $$status -eq 0 ] || failed=$$((failed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
done; \
if [ $$failed -ne 0 ]; then echo "FAIL $(1): $$failed of $(words $(2)) netlists failed, see $(MACRO_PINS_DIR)"; exit 1; fi; \
echo "PASS $(1): $(words $(2)) netlists, no lookup macro pin behind a register with an asynchronous reset"
endef

macro-pins-check:
	$(call macro_pins_run,$@,$(MACRO_PINS_NETLISTS),RM_IHPSG13_2P_512x16_c2_bm_bist,4)

sp-macro-pins-check:
	$(call macro_pins_run,$@,$(SP_MACRO_PINS_NETLISTS),RM_IHPSG13_1P_512x16_c2_bm_bist,4)

# the faulty case must fail on its fault, B_WEN of pair 0 behind a register reset from rst_n
macro-pins-check-bad:
	@mkdir -p $(MACRO_PINS_DIR)
	@status=0; python3 checks/macro_pins.py --netlist $(MACRO_PINS_BAD) $(addprefix --liberty ,$(MACRO_PINS_LIBERTY)) \
	    --macro RM_IHPSG13_2P_512x16_c2_bm_bist --expect 2 --report $(MACRO_PINS_DIR)/bad.rpt \
	    > $(MACRO_PINS_DIR)/bad.log 2>&1 || status=$$?; \
	tail -1 $(MACRO_PINS_DIR)/bad.log | sed 's/^/  /'; \
	if [ $$status -eq 0 ]; then echo "FAIL $@: the check passed the faulty netlist"; exit 1; fi; \
	grep -q '^violation g_pair\[0\]\.u_pair\.u_lut\.u_macro B_WEN: g_pair\[0\]\.u_pair\.access_valid\$$_DFF_PN0_ .*RESET_B on rst_n' \
	    $(MACRO_PINS_DIR)/bad.log || { echo "FAIL $@: the check failed without naming the fault"; exit 1; }; \
	grep -q '^FAIL macro-pins: 1 of ' $(MACRO_PINS_DIR)/bad.log || { echo "FAIL $@: the check found more than the fault"; exit 1; }; \
	echo "PASS $@: the check fails the faulty netlist at B_WEN of pair 0"

.PHONY: macro-pins-check sp-macro-pins-check macro-pins-check-bad

frozen-signoff:
	status=0; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# trial of a region under the tag pins for the queues and the tree, judged at placement (runs/region-1.rst)
REGION_TRIAL := build/region-trial
MERGE_REGION_DENSITY ?= 0.5
FIGURES_STAGE ?= 3_place
FIGURES_SPEF ?=

region-trial: $(BUILD_DIR)/3_place.odb
	rm -rf $(REGION_TRIAL)
	$(MAKE) --no-print-directory merge-figures
	$(MAKE) --no-print-directory power_grid BUILD_DIR=$(REGION_TRIAL)
	$(MAKE) --no-print-directory merge-region BUILD_DIR=$(REGION_TRIAL)
	$(MAKE) --no-print-directory place merge-figures BUILD_DIR=$(REGION_TRIAL)

merge-region:
	@mkdir -p $(LOGS)
	MERGE_REGION_DENSITY=$(MERGE_REGION_DENSITY) $(call run_layout_script,$(FLOW_DIR)/$(DESIGN)/merge_region.tcl,merge_region)

# the derivative's figures at a placed stage (specification, Compact derivative, Judging at placement),
# or at a routed one on the flow's extracted parasitics given as FIGURES_SPEF
placement-figures:
	@mkdir -p $(LOGS)
	FIGURES_STAGE=$(FIGURES_STAGE) FIGURES_SPEF=$(FIGURES_SPEF) $(call run_layout_script,$(FLOW_DIR)/$(DESIGN)/placement_figures.tcl,placement_figures_$(FIGURES_STAGE))

merge-figures:
	@mkdir -p $(LOGS)
	FIGURES_STAGE=$(FIGURES_STAGE) $(call run_layout_script,$(FLOW_DIR)/$(DESIGN)/merge_figures.tcl,merge_figures_$(FIGURES_STAGE))

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# The compact derivative (specification, section Compact derivative): release 1.0's design and
# constraints in the chip's 2200 x 1100 um slot, on the kit's late release from the start, built into
# build/schist_ttm_compact by the same stages. 'make compact-TARGET' makes TARGET for it.
COMPACT := schist_ttm_compact
COMPACT_VARIABLES := DESIGN=$(COMPACT) BUILD_DIR=build/$(COMPACT) PLACE_INPUT=2_4_spares \
    SDC_FILE=constraints/schist_ttm_func.sdc SHIFT_SDC_FILE=constraints/schist_ttm_shift.sdc \
    CHECK_SDC=constraints/schist_ttm_func.sdc SETUP_INCLUDES="flow/schist_ttm/setup.tcl flow/schist_ttm/clock.tcl eco/setup.tcl"

compact-%: $(ECO_RULES)
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES)

# The derivative's own checks: the floorplan at placement, then the final layout's as for the other
# two databases, clock trees extracted with the update's nominal rules, and the withdrawn cells.
COMPACT_DIR := build/$(COMPACT)
COMPACT_CHECKS := $(COMPACT_VARIABLES) CHECKS_DIR=build/checks-compact CHECK_RULES=$(word 2,$(ECO_RULES))

compact-checks: $(ECO_RULES)
	@status=0; \
	$(MAKE) --no-print-directory check $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(COMPACT_CHECKS) \
	    WITHDRAWN_NETLIST=$(COMPACT_DIR)/6_final.v WITHDRAWN_GDS=$(COMPACT_DIR)/6_final.gds || status=1; \
	exit $$status

# the derivative's layout, views and whole sign-off, then its own checks, each run to its end
compact-layout: $(ECO_RULES)
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $(COMPACT_DIR)/1_synth.v $(COMPACT_DIR)/6_final.def \
	    $(COMPACT_DIR)/6_final.gds $(COMPACT_DIR)/6_final.png $(COMPACT_DIR)/power_sources.toml views

compact-signoff: compact-layout
	status=0; \
	signoff run signoff/$(COMPACT).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory compact-checks || status=1; \
	exit $$status

# the derivative through placement, its floorplan check and the early sign-off
compact-ci: $(ECO_RULES)
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) ci-flow power_sources
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_DIR)/3_place.def

.PHONY: compact-checks compact-layout compact-signoff compact-ci

# the source generator on grids without straps, where it must stop
check-power-sources-bad: $(BUILD_DIR)/2_3_power_grid.def
	@mkdir -p $(BUILD_DIR)/bad
	@sed -E '/(ROUTED|NEW) TopMetal1 [0-9]+ \+ SHAPE STRIPE/d' $< > $(BUILD_DIR)/bad/no_straps.def
	@awk '/^    - VSS /{skip=1} skip && /;[[:space:]]*$$/{skip=0; next} !skip' $< > $(BUILD_DIR)/bad/no_ground.def
	@passed=""; for fault in no_straps no_ground; do \
	    if python3 flow/lib/power_sources.py $(BUILD_DIR)/bad/$$fault.def TopMetal1 2.5 $(BUILD_DIR)/bad/$$fault.toml \
	        > $(BUILD_DIR)/bad/$$fault.log 2>&1; then passed="$$passed $$fault"; fi; \
	    echo "$$fault: $$(tail -1 $(BUILD_DIR)/bad/$$fault.log)"; \
	done; \
	test -z "$$passed" || { echo "FAIL $@: the generator wrote sources for$$passed"; exit 1; }
	@echo "PASS $@: the generator stopped on every bad grid"

.PHONY: check-power-sources-bad

# The 125 MHz grade (specification, section Speed grade at 125 MHz): the compact derivative's design,
# slot and kit update with the core clock at 8.0 ns, from the grade's own design description and
# constraints, built into build/schist_ttm_fast. 'make fast-TARGET' makes TARGET for it. Its routed
# layout takes the closing ECO, which buffers the last slew misses (run repair-2).
FAST := schist_ttm_fast
FAST_VARIABLES := DESIGN=$(FAST) BUILD_DIR=build/$(FAST) DESIGN_JSON=design_fast.json FINAL_INPUT=5_3_eco \
    SDC_FILE=constraints/$(FAST)_func.sdc SHIFT_SDC_FILE=constraints/$(FAST)_shift.sdc \
    CHECK_SDC=constraints/$(FAST)_func.sdc \
    SETUP_INCLUDES="flow/schist_ttm/setup.tcl flow/schist_ttm/clock.tcl eco/setup.tcl flow/schist_ttm_compact/setup.tcl flow/schist_ttm_compact/floorplan.tcl flow/schist_ttm_compact/clock.tcl"

fast-%: $(ECO_RULES) $(FAST_TB_DIR)/applied
	$(MAKE) --no-print-directory $* $(FAST_VARIABLES)

# the grade's own checks, as for the compact derivative
FAST_DIR := build/$(FAST)

# the grade's bench is the locked testbench with the drain phase of bench/, as the low-power level's
FAST_TB_DIR := $(FAST_DIR)/tb

$(FAST_TB_DIR)/applied: $(wildcard tb/*.sv) bench/drain.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(FAST_DIR) < bench/drain.patch
	touch $@
FAST_CHECKS := $(FAST_VARIABLES) CHECKS_DIR=build/checks-fast CHECK_RULES=$(word 2,$(ECO_RULES))

fast-checks: $(ECO_RULES)
	@status=0; \
	$(MAKE) --no-print-directory check $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks $(FAST_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(FAST_CHECKS) \
	    WITHDRAWN_NETLIST=$(FAST_DIR)/6_final.v WITHDRAWN_GDS=$(FAST_DIR)/6_final.gds || status=1; \
	exit $$status

# the grade's layout, views and whole sign-off, then its own checks, each run to its end
fast-layout: $(ECO_RULES) $(FAST_TB_DIR)/applied
	$(MAKE) --no-print-directory $(FAST_VARIABLES) $(FAST_DIR)/1_synth.v $(FAST_DIR)/6_final.def \
	    $(FAST_DIR)/6_final.gds $(FAST_DIR)/6_final.png $(FAST_DIR)/power_sources.toml views

fast-signoff: fast-layout
	status=0; \
	signoff run signoff/$(FAST).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	exit $$status

# the grade through placement, its floorplan check and the early sign-off
fast-ci: $(ECO_RULES)
	$(MAKE) --no-print-directory $(FAST_VARIABLES) ci-flow power_sources
	signoff run signoff/$(FAST).toml --early $(FAST_DIR)/3_place.def

# The compact derivative's routed layout timed by sign-off against the grade's constraints, ahead of
# the grade's first placement (specification, Speed grade at 125 MHz, Timing budget): a copy of the
# grade's configuration that reads the derivative's files.
RETIME_DIR := build/fast-retime-compact
fast-retime-compact: $(ECO_RULES)
	$(MAKE) --no-print-directory $(COMPACT_VARIABLES) $(COMPACT_DIR)/1_synth.v $(COMPACT_DIR)/6_final.def \
	    $(COMPACT_DIR)/6_final.gds $(COMPACT_DIR)/power_sources.toml
	@mkdir -p $(RETIME_DIR)
	sed 's|build/$(FAST)/|$(COMPACT_DIR)/|g' signoff/$(FAST).toml > $(RETIME_DIR)/config.toml
	signoff run $(RETIME_DIR)/config.toml --only timing --out $(RETIME_DIR)/signoff -j $(SIGNOFF_JOBS)


# the path classes of the same layout on the flow's extraction, at 8.51 ns and at 8.0 ns
fast-retime-figures: $(ECO_RULES)
	@mkdir -p $(RETIME_DIR)
	for sdc in schist_ttm_func schist_ttm_fast_func; do \
	    $(MAKE) --no-print-directory placement-figures $(COMPACT_VARIABLES) SDC_FILE=constraints/$$sdc.sdc \
	        FIGURES_STAGE=6_final FIGURES_SPEF=$(COMPACT_DIR)/extracted_slow.spef || exit 1; \
	    cp $(COMPACT_DIR)/reports/placement_figures_6_final.rpt $(RETIME_DIR)/figures_$$sdc.rpt; \
	done

# The grade's layout signed off as the compact derivative at 8.51 ns: a copy of the derivative's
# configuration that reads the grade's files, to show whether one database serves both grades.
AT_COMPACT_DIR := build/fast-at-compact
fast-at-compact-signoff: $(ECO_RULES)
	$(MAKE) --no-print-directory $(FAST_VARIABLES) $(FAST_DIR)/1_synth.v $(FAST_DIR)/6_final.def \
	    $(FAST_DIR)/6_final.gds $(FAST_DIR)/power_sources.toml
	@mkdir -p $(AT_COMPACT_DIR)
	sed 's|$(COMPACT_DIR)/|$(FAST_DIR)/|g' signoff/$(COMPACT).toml > $(AT_COMPACT_DIR)/config.toml
	signoff run $(AT_COMPACT_DIR)/config.toml --out $(AT_COMPACT_DIR)/signoff -j $(SIGNOFF_JOBS)

.PHONY: fast-checks fast-layout fast-signoff fast-ci fast-retime-compact fast-retime-figures fast-at-compact-signoff

# Latency and slew of the scan-enable network at the slow corner in each routed database, on the
# flow's extraction of that database (doc/integration.rst, Test pins)
SCAN_ENABLE_DIR := build/scan-enable
SCAN_ENABLE_DATABASES := schist_ttm:build/schist_ttm/6_final.odb:build/schist_ttm/extracted_slow.spef \
    schist_ttm_eco:build/eco/final.odb:build/eco/extracted_slow.spef \
    schist_ttm_compact:build/schist_ttm_compact/6_final.odb:build/schist_ttm_compact/extracted_slow.spef \
    schist_ttm_fast:build/schist_ttm_fast/6_final.odb:build/schist_ttm_fast/extracted_slow.spef \
    schist_ttm_lp:build/schist_ttm_lp/6_final.odb:build/schist_ttm_lp/extracted_slow.spef \
    schist_ttm_compact_eco:build/schist_ttm_compact_eco/final.odb:build/schist_ttm_compact_eco/extracted_slow.spef \
    schist_ttm_lp_eco:build/schist_ttm_lp_eco/final.odb:build/schist_ttm_lp_eco/extracted_slow.spef \
    schist_ttm_sp:build/schist_ttm_sp/6_final.odb:build/schist_ttm_sp/extracted_slow.spef

scan-enable-figures:
	@mkdir -p $(SCAN_ENABLE_DIR)/logs
	for entry in $(SCAN_ENABLE_DATABASES); do \
	    IFS=: read name database parasitics <<< "$$entry"; \
	    SCAN_ENABLE_DB=$$database SCAN_ENABLE_SPEF=$$parasitics SCAN_ENABLE_REPORT=$(SCAN_ENABLE_DIR)/$$name.rpt \
	    $(MAKE) --no-print-directory scan-enable-one DESIGN=schist_ttm BUILD_DIR=$(SCAN_ENABLE_DIR) LOG_NAME=$$name || exit 1; \
	done

scan-enable-one:
	$(call run_layout_script,$(FLOW_DIR)/lib/scan_enable.tcl,scan_enable_$(LOG_NAME))

.PHONY: scan-enable-figures scan-enable-one

# The low-power level (specification, section Low-power level): the grade's slot, kit update, period and
# constraints, on a copy of the frozen RTL with the level's clock gates applied from lp/, built into
# build/schist_ttm_lp. 'make lp-TARGET' makes TARGET for it.
LP := schist_ttm_lp
LP_DIR := build/$(LP)
LP_RTL_DIR := $(LP_DIR)/rtl
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
LP_VARIABLES := DESIGN=$(LP) BUILD_DIR=$(LP_DIR) DESIGN_JSON=design_lp.json RTL_FILES="$(LP_RTL_FILES)" FINAL_INPUT=5_3_eco \
    PLACE_INPUT=2_4_spares SPARE_SETTINGS="flow/$(LP)/spares.tcl flow/$(COMPACT)/spares.tcl" \
    SDC_FILE=constraints/$(FAST)_func.sdc SHIFT_SDC_FILE=constraints/$(FAST)_shift.sdc \
    CHECK_SDC=constraints/$(FAST)_func.sdc \
    SETUP_INCLUDES="flow/schist_ttm/setup.tcl flow/schist_ttm/clock.tcl eco/setup.tcl flow/schist_ttm_compact/setup.tcl flow/schist_ttm_compact/floorplan.tcl flow/schist_ttm_compact/clock.tcl flow/$(FAST)/setup.tcl flow/$(FAST)/floorplan.tcl flow/$(FAST)/clock.tcl"

# the copy: the frozen RTL with every patch in lp/ applied in name order
$(LP_RTL_DIR)/applied: $(wildcard rtl/*.sv) $(LP_PATCHES)
	rm -rf $(LP_RTL_DIR)
	mkdir -p $(LP_RTL_DIR)
	cp rtl/*.sv $(LP_RTL_DIR)/
	for patch in $(LP_PATCHES); do patch --no-backup-if-mismatch -s -p1 -d $(LP_DIR) < $$patch || exit 1; done
	touch $@

$(LP_RTL_FILES): $(LP_RTL_DIR)/applied ;

# The level's bench is the locked testbench with the drain phase from bench/, whose +drain=flight run
# reaches the merge tree's upstream_busy from the taggers. The patch stays out of lp/, where every
# patch is applied to the RTL.
LP_TB_DIR := $(LP_DIR)/tb
LP_BENCH_PATCH := bench/drain.patch

$(LP_TB_DIR)/applied: $(wildcard tb/*.sv) $(LP_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(LP_DIR) < $(LP_BENCH_PATCH)
	touch $@

lp-rtl: $(LP_RTL_DIR)/applied $(LP_TB_DIR)/applied

lp-%: $(ECO_RULES) $(LP_RTL_DIR)/applied $(LP_TB_DIR)/applied
	$(MAKE) --no-print-directory $* $(LP_VARIABLES)

# the level's own checks, as for the grade
LP_CHECKS := $(LP_VARIABLES) CHECKS_DIR=build/checks-lp CHECK_RULES=$(word 2,$(ECO_RULES))

lp-checks: $(ECO_RULES) $(LP_RTL_DIR)/applied
	@status=0; \
	$(MAKE) --no-print-directory check $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks $(LP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(LP_CHECKS) \
	    WITHDRAWN_NETLIST=$(LP_DIR)/6_final.v WITHDRAWN_GDS=$(LP_DIR)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory lp-lockstep || status=1; \
	$(MAKE) --no-print-directory lp-bench-851 || status=1; \
	exit $$status

# the level's layout, views and whole sign-off, then its own checks, each run to its end
lp-layout: $(ECO_RULES) $(LP_RTL_DIR)/applied $(LP_TB_DIR)/applied
	$(MAKE) --no-print-directory $(LP_VARIABLES) $(LP_DIR)/1_synth.v $(LP_DIR)/6_final.def \
	    $(LP_DIR)/6_final.gds $(LP_DIR)/6_final.png $(LP_DIR)/power_sources.toml views

lp-signoff: lp-layout $(LP_TB_DIR)/applied
	status=0; \
	signoff run signoff/$(LP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	exit $$status

# the level through placement, its floorplan check, the early sign-off and the lockstep comparison
lp-ci: $(ECO_RULES) $(LP_RTL_DIR)/applied
	$(MAKE) --no-print-directory $(LP_VARIABLES) ci-flow power_sources
	signoff run signoff/$(LP).toml --early $(LP_DIR)/3_place.def
	$(MAKE) --no-print-directory lp-lockstep

.PHONY: lp-rtl lp-checks lp-layout lp-signoff lp-ci

# The metal-only change (specification, section Spare cells and a metal-only change): STATUS.TAGS_LOST
# from eco/tags_lost, taken on the routed databases of the compact derivative and the low-power level
# with their spare cells, into build/LEVEL_eco. 'make compact-eco-TARGET' and 'make lp-eco-TARGET' make
# TARGET for each.
CHANGE_DIR := eco/tags_lost
CHANGE_PATCH := $(CHANGE_DIR)/rtl.patch
CHANGE_BENCH_PATCH := $(CHANGE_DIR)/testbench.patch
COMPACT_ECO := schist_ttm_compact_eco
COMPACT_ECO_DIR := build/$(COMPACT_ECO)
LP_ECO := schist_ttm_lp_eco
LP_ECO_DIR := build/$(LP_ECO)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
COMPACT_ECO_RTL_FILES := $(call design_files,design_compact_eco.json)
LP_ECO_RTL_FILES := $(call design_files,design_lp_eco.json)

# copies: the level's RTL and the locked testbench, each with the change's patch
$(COMPACT_ECO_DIR)/rtl/applied: $(wildcard rtl/*.sv) $(CHANGE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(COMPACT_ECO_DIR) < $(CHANGE_PATCH)
	touch $@

$(LP_ECO_DIR)/rtl/applied: $(LP_RTL_DIR)/applied $(CHANGE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(LP_RTL_DIR)/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(LP_ECO_DIR) < $(CHANGE_PATCH)
	touch $@

$(COMPACT_ECO_DIR)/tb/applied $(LP_ECO_DIR)/tb/applied: build/%/tb/applied: $(wildcard tb/*.sv) $(CHANGE_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d build/$* < $(CHANGE_BENCH_PATCH)
	touch $@

$(COMPACT_ECO_RTL_FILES): $(COMPACT_ECO_DIR)/rtl/applied ;
$(LP_ECO_RTL_FILES): $(LP_ECO_DIR)/rtl/applied ;

# the change on a routed database given as ECO_START, into BUILD_DIR
ECO_START ?= $(BUILD_DIR)/6_final.odb

$(STAMPS)/metal_eco.hash: $(ECO_START) $(FLOW_DIR)/lib/metal_eco.tcl $(CHANGE_DIR)/change.tcl $(LIBRARY) $(SDC_FILE) $(SHIFT_SDC_FILE) FORCE
	$(content_stamp)

$(BUILD_DIR)/final.odb: $(STAMPS)/metal_eco.hash
	ECO_START=$(ECO_START) ECO_CHANGE=$(CHANGE_DIR)/change.tcl $(call run_layout_script,$(FLOW_DIR)/lib/metal_eco.tcl,metal_eco)

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb ;

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def $(FLOW_DIR)/lib/gds_merge.py $(SETUP)
	klayout -zz -r $(FLOW_DIR)/lib/gds_merge.py -rd technology=$(call setup_value,klayout_technology) \
	    -rd def_file=$< -rd gds_file=$@.new -rd top=$(call setup_value,top) \
	    -rd lef_files="$(call setup_value,tech_lef) $(call setup_value,cell_lef) $(call setup_value,macro_lefs)" \
	    -rd cell_gds="$(call setup_value,cell_gds)" 2>&1 | tee $(LOGS)/final_gds.log
	mv $@.new $@

metal-eco: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.v

COMPACT_ECO_VARIABLES := $(COMPACT_VARIABLES) BUILD_DIR=$(COMPACT_ECO_DIR) DESIGN_JSON=design_compact_eco.json \
    RTL_FILES="$(COMPACT_ECO_RTL_FILES)" ECO_START=$(COMPACT_DIR)/6_final.odb
LP_ECO_VARIABLES := $(LP_VARIABLES) BUILD_DIR=$(LP_ECO_DIR) DESIGN_JSON=design_lp_eco.json \
    RTL_FILES="$(LP_ECO_RTL_FILES)" ECO_START=$(LP_DIR)/6_final.odb

compact-eco-%: $(ECO_RULES) $(COMPACT_ECO_DIR)/rtl/applied $(COMPACT_ECO_DIR)/tb/applied
	$(MAKE) --no-print-directory $* $(COMPACT_ECO_VARIABLES)

lp-eco-%: $(ECO_RULES) $(LP_ECO_DIR)/rtl/applied $(LP_ECO_DIR)/tb/applied
	$(MAKE) --no-print-directory $* $(LP_ECO_VARIABLES)

# the changed databases with their GDS, views and picture
compact-eco lp-eco: %-eco:
	$(MAKE) --no-print-directory $*-eco-metal-eco

compact-eco-views lp-eco-views: %-eco-views:
	$(MAKE) --no-print-directory $*-eco-metal-eco-views

compact-eco-picture lp-eco-picture: %-eco-picture:
	$(MAKE) --no-print-directory $*-eco-metal-eco-picture

# the change's nets drawn over its layout
$(BUILD_DIR)/final_changes.png: $(BUILD_DIR)/final.def $(FLOW_DIR)/lib/eco_picture.tcl
	PICTURE_DEF=$< PICTURE_CHANGES=$(BUILD_DIR)/reports/metal_eco_changes.txt PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit -threads $(THREADS) -log $(LOGS)/picture_changes.log $(FLOW_DIR)/lib/eco_picture.tcl

metal-eco-picture: $(BUILD_DIR)/final_changes.png

.PHONY: metal-eco metal-eco-views metal-eco-picture

# the bench runs of the change's testbench: the locked bench's own, three of them with a phase on the
# status bit appended and one of these also with the drain phase, as in the changes' design descriptions
CHANGE_BENCH_RUNS := +test=workload +test=traffic,+seed=1 +test=traffic,+seed=2 +test=backpressure,+seed=3,+lost=drops,+drain=flight \
    +test=epochs,+seed=4 +test=range,+seed=5 +test=contention,+seed=6 +test=calibrate,+seed=7 +test=dark,+seed=8 \
    +test=registers,+seed=9,+lost=clear +test=resets,+seed=10,+lost=reset +test=resets,+seed=11

# Own checks of a metal-only change: the floorplan check reads the level's placed DEF, whose cells the
# frozen check holds in place, and the rest read the change's final netlist, database and GDS.
eco_checks = $(1) CHECKS_DIR=build/checks-$(2) CHECK_RULES=$(word 2,$(ECO_RULES)) CHECK_NETLIST=$(3)/final.v \
    CHECK_LAYOUT=$(3)/final.odb CHECK_GDS=$(3)/final.gds CHECK_DEF=$(4)/3_place.def

compact-eco-checks: $(ECO_RULES)
	@status=0; \
	$(MAKE) --no-print-directory check $(call eco_checks,$(COMPACT_ECO_VARIABLES),compact-eco,$(COMPACT_ECO_DIR),$(COMPACT_DIR)) || status=1; \
	$(MAKE) --no-print-directory checks $(call eco_checks,$(COMPACT_ECO_VARIABLES),compact-eco,$(COMPACT_ECO_DIR),$(COMPACT_DIR)) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(call eco_checks,$(COMPACT_ECO_VARIABLES),compact-eco,$(COMPACT_ECO_DIR),$(COMPACT_DIR)) \
	    WITHDRAWN_NETLIST=$(COMPACT_ECO_DIR)/final.v WITHDRAWN_GDS=$(COMPACT_ECO_DIR)/final.gds || status=1; \
	exit $$status

lp-eco-checks: $(ECO_RULES)
	@status=0; \
	$(MAKE) --no-print-directory check $(call eco_checks,$(LP_ECO_VARIABLES),lp-eco,$(LP_ECO_DIR),$(LP_DIR)) || status=1; \
	$(MAKE) --no-print-directory checks $(call eco_checks,$(LP_ECO_VARIABLES),lp-eco,$(LP_ECO_DIR),$(LP_DIR)) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(call eco_checks,$(LP_ECO_VARIABLES),lp-eco,$(LP_ECO_DIR),$(LP_DIR)) \
	    WITHDRAWN_NETLIST=$(LP_ECO_DIR)/final.v WITHDRAWN_GDS=$(LP_ECO_DIR)/final.gds || status=1; \
	$(MAKE) --no-print-directory lp-eco-lockstep || status=1; \
	$(MAKE) --no-print-directory lp-eco-bench-851 || status=1; \
	exit $$status

# The low-power change's copy in lockstep with the frozen RTL with the change, on the change's
# testbench, and that bench on the copy at 8.51 ns.
CHANGE_BENCH_FILES = $(1)/tb/ttm_model_pkg.sv $(1)/tb/schist_ttm_tb.sv

lp-eco-lockstep: $(LP_ECO_DIR)/rtl/applied $(COMPACT_ECO_DIR)/rtl/applied $(LP_ECO_DIR)/tb/applied
	@$(MAKE) --no-print-directory lp-lockstep LOCKSTEP_NAME=$@ LOCKSTEP_DIR=build/lockstep-eco LOCKSTEP_COPY="$(LP_ECO_RTL_FILES)" \
	    LOCKSTEP_FROZEN="$(COMPACT_ECO_RTL_FILES)" BENCH_FILES="$(call CHANGE_BENCH_FILES,$(LP_ECO_DIR))" \
	    LOCKSTEP_RUNS="$(CHANGE_BENCH_RUNS)"

lp-eco-bench-851: $(LP_ECO_DIR)/rtl/applied $(LP_ECO_DIR)/tb/applied
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(LP_ECO_RTL_FILES)" BENCH_FILES="$(call CHANGE_BENCH_FILES,$(LP_ECO_DIR))" \
	    BENCH_RUNS="$(CHANGE_BENCH_RUNS)" BENCH_DIR=build/lp-eco-bench-851 PERIOD_NS=8.51 \
	    && echo "PASS $@: every run passes on the change's copy at 8.51 ns" \
	    || { echo "FAIL $@: a run fails on the change's copy at 8.51 ns, see build/lp-eco-bench-851/logs"; exit 1; }

# views of a change's database, from its final database and GDS
metal-eco-views: VIEWS_ENV = VIEWS_DATABASE=$(BUILD_DIR)/final.odb VIEWS_GDS=$(BUILD_DIR)/final.gds
metal-eco-views: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	$(run_views)

# the change's database, resynthesized RTL, views and whole sign-off, then its own checks
compact-eco-layout: compact-layout
	$(MAKE) --no-print-directory compact-eco-synth compact-eco-metal-eco
	$(MAKE) --no-print-directory compact-eco-metal-eco-views

compact-eco-signoff: compact-eco-layout
	status=0; \
	signoff run signoff/$(COMPACT_ECO).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory compact-eco-checks || status=1; \
	exit $$status

lp-eco-layout: lp-layout
	$(MAKE) --no-print-directory lp-eco-synth lp-eco-metal-eco
	$(MAKE) --no-print-directory lp-eco-metal-eco-views

lp-eco-signoff: lp-eco-layout
	status=0; \
	signoff run signoff/$(LP_ECO).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory lp-eco-checks || status=1; \
	exit $$status

.PHONY: compact-eco lp-eco compact-eco-views lp-eco-views compact-eco-picture lp-eco-picture compact-eco-checks lp-eco-checks \
    lp-eco-lockstep lp-eco-bench-851 compact-eco-layout compact-eco-signoff lp-eco-layout lp-eco-signoff

include checks/lockstep.mk
include flow/lib/power.mk

# The single-port lookup derivative (specification, section Single-port lookup derivative): the frozen
# RTL with the change's patch and then the level's own from sp/, laid out in 2,200,000 um2 with its
# spare groups, built into build/schist_ttm_sp. 'make sp-TARGET' makes TARGET for it.
SP := schist_ttm_sp
SP_DIR := build/$(SP)
SP_PATCH := sp/rtl.patch
SP_BENCH_PATCH := sp/testbench.patch
SP_RTL_FILES := $(call design_files,design_sp.json)
SP_VARIABLES := DESIGN=$(SP) BUILD_DIR=$(SP_DIR) DESIGN_JSON=design_sp.json RTL_FILES="$(SP_RTL_FILES)" \
    PLACE_INPUT=2_4_spares FINAL_INPUT=5_3_eco SPARE_SETTINGS="flow/$(SP)/spares.tcl flow/$(COMPACT)/spares.tcl" \
    SDC_FILE=constraints/schist_ttm_func.sdc SHIFT_SDC_FILE=constraints/schist_ttm_shift.sdc \
    CHECK_SDC=constraints/schist_ttm_func.sdc \
    SETUP_INCLUDES="flow/schist_ttm/setup.tcl eco/setup.tcl flow/$(COMPACT)/setup.tcl"

# copies: the frozen RTL and the locked testbench, each with the change's patch and then the level's
$(SP_DIR)/rtl/applied: $(wildcard rtl/*.sv) $(CHANGE_PATCH) $(SP_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(SP_DIR) < $(CHANGE_PATCH)
	patch --no-backup-if-mismatch -s -p1 -d $(SP_DIR) < $(SP_PATCH)
	touch $@

$(SP_DIR)/tb/applied: $(wildcard tb/*.sv) $(CHANGE_BENCH_PATCH) $(SP_BENCH_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/*.sv $(@D)/
	patch --no-backup-if-mismatch -s -p1 -d $(SP_DIR) < $(CHANGE_BENCH_PATCH)
	patch --no-backup-if-mismatch -s -p1 -d $(SP_DIR) < $(SP_BENCH_PATCH)
	touch $@

$(SP_RTL_FILES): $(SP_DIR)/rtl/applied ;

sp-rtl: $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied

sp-%: $(ECO_RULES) $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	$(MAKE) --no-print-directory $* $(SP_VARIABLES)

# the level's own checks, as for the compact derivative, and its spares in every stage after their own
SP_CHECKS := $(SP_VARIABLES) CHECKS_DIR=build/checks-sp CHECK_RULES=$(word 2,$(ECO_RULES))

sp-checks: $(ECO_RULES) $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	@status=0; \
	$(MAKE) --no-print-directory check $(SP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory checks $(SP_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-withdrawn-cells $(SP_CHECKS) \
	    WITHDRAWN_NETLIST=$(SP_DIR)/6_final.v WITHDRAWN_GDS=$(SP_DIR)/6_final.gds || status=1; \
	$(MAKE) --no-print-directory spares-check $(SP_VARIABLES) || status=1; \
	$(MAKE) --no-print-directory sp-port-check || status=1; \
	$(MAKE) --no-print-directory sp-lockstep || status=1; \
	$(MAKE) --no-print-directory sp-phases || status=1; \
	exit $$status

# the level's layout, views and whole sign-off, then its own checks, each run to its end
sp-layout: $(ECO_RULES) $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	$(MAKE) --no-print-directory $(SP_VARIABLES) $(SP_DIR)/1_synth.v $(SP_DIR)/6_final.def \
	    $(SP_DIR)/6_final.gds $(SP_DIR)/6_final.png $(SP_DIR)/6_final_spares.png $(SP_DIR)/power_sources.toml views

sp-signoff: sp-layout
	@$(MAKE) --no-print-directory sp-signoff-run

sp-signoff-run:
	status=0; \
	signoff run signoff/$(SP).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory sp-checks || status=1; \
	exit $$status

# the level through placement, its floorplan check, its spares as placed and the early sign-off
sp-ci: $(ECO_RULES) $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	$(MAKE) --no-print-directory $(SP_VARIABLES) ci-flow power_sources
	$(MAKE) --no-print-directory $(SP_VARIABLES) spares-check SPARE_CHECK_STAGES="3_1_global_place 3_place"
	signoff run signoff/$(SP).toml --early $(SP_DIR)/3_place.def
	$(MAKE) --no-print-directory sp-macro-pins-check SP_MACRO_PINS_NETLISTS=$(SP_DIR)/1_synth.v

# the placed layout's picture, which the pattern above can't name with its folder
sp-placed-picture: $(ECO_RULES) $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	$(MAKE) --no-print-directory $(SP_VARIABLES) $(SP_DIR)/3_place.png

.PHONY: sp-rtl sp-checks sp-layout sp-signoff sp-signoff-run sp-ci sp-placed-picture

include checks/sp_port.mk

# the level's bench on a copy whose bound fires after 31 cycles of waiting, where +sp=bound must fail
SP_BOUND_BAD_DIR := build/sp-bound-bad
SP_BOUND_FAULT := tests/cases/sp_bound_fault.patch

sp-bound-bad: $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	@rm -rf $(SP_BOUND_BAD_DIR) && mkdir -p $(SP_BOUND_BAD_DIR)/rtl
	@cp $(SP_RTL_FILES) $(SP_BOUND_BAD_DIR)/rtl/
	@patch --no-backup-if-mismatch -s -p1 -d $(SP_BOUND_BAD_DIR) < $(SP_BOUND_FAULT)
	@if $(MAKE) --no-print-directory bench BENCH_RTL="$(addprefix $(SP_BOUND_BAD_DIR)/rtl/,$(notdir $(SP_RTL_FILES)))" \
	    BENCH_FILES="$(call CHANGE_BENCH_FILES,$(SP_DIR))" BENCH_RUNS="+test=traffic,+seed=2,+sp=bound" \
	    BENCH_DIR=$(SP_BOUND_BAD_DIR)/bench PERIOD_NS=8.51 > $(SP_BOUND_BAD_DIR)/bench.log 2>&1; then \
	    echo "FAIL $@: the bound run passed on the faulty copy"; exit 1; fi
	@grep -q '^BENCH FAIL' $(SP_BOUND_BAD_DIR)/bench/logs/*.log || { echo "FAIL $@: the bound run gave no verdict on the faulty copy"; exit 1; }
	@grep -h -m2 'ended before\|less than the' $(SP_BOUND_BAD_DIR)/bench/logs/*.log | cut -c1-160
	@echo "PASS $@: the bound run fails on the copy whose bound fires early in pair 0 alone"

.PHONY: sp-bound-bad

# Each +sp phase after every host run of the level's twelve, 36 runs side by side on one bench build.
# SP_PHASE_RTL_DIR and SP_PHASE_HOSTS take another RTL copy and fewer host runs.
SP_PHASE_DIR := build/sp-phases
SP_PHASE_RTL_DIR ?= $(SP_DIR)/rtl
SP_PHASE_HOSTS ?= +test=workload +test=traffic,+seed=1 +test=traffic,+seed=2 +test=backpressure,+seed=3,+lost=drops,+drain=flight \
    +test=epochs,+seed=4 +test=range,+seed=5 +test=contention,+seed=6 +test=calibrate,+seed=7 +test=dark,+seed=8 \
    +test=registers,+seed=9,+lost=clear +test=resets,+seed=10,+lost=reset +test=resets,+seed=11
SP_PHASE_JOBS ?= 4
SP_PHASE_BENCH := $(SP_PHASE_DIR)/bench/verilator/V$(BENCH_TOP)

sp-phases: $(SP_DIR)/rtl/applied $(SP_DIR)/tb/applied
	@rm -rf $(SP_PHASE_DIR)/logs && mkdir -p $(SP_PHASE_DIR)/logs
	@$(MAKE) --no-print-directory $(SP_PHASE_BENCH) BENCH_DIR=$(SP_PHASE_DIR)/bench \
	    BENCH_RTL="$(addprefix $(SP_PHASE_RTL_DIR)/,$(notdir $(SP_RTL_FILES)))" BENCH_FILES="$(call CHANGE_BENCH_FILES,$(SP_DIR))"
	@for host in $(SP_PHASE_HOSTS); do for phase in sweep bound resets; do echo "$$host,+sp=$$phase"; done; done | \
	    xargs -P $(SP_PHASE_JOBS) -I RUN sh -c 'log=$(SP_PHASE_DIR)/logs/$$(echo RUN | tr -d "+" | tr ",=" "_-").log; \
	        $(SP_PHASE_BENCH) $$(echo RUN | tr "," " ") +verilator+error+limit+50 +verilator+quiet +period_ns=8.51 > $$log 2>&1; \
	        verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	        if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "%Error" $$log; then echo "pass RUN"; else echo "FAIL RUN: $$(grep -m1 "%Error" $$log | cut -c1-150)"; fi' \
	    | sort > $(SP_PHASE_DIR)/verdicts.txt
	@cat $(SP_PHASE_DIR)/verdicts.txt
	@runs=$$(grep -c . $(SP_PHASE_DIR)/verdicts.txt); failed=$$(grep -c '^FAIL' $(SP_PHASE_DIR)/verdicts.txt); \
	expected=$$(( $(words $(SP_PHASE_HOSTS)) * 3 )); \
	if [ "$$runs" -ne "$$expected" ]; then echo "FAIL $@: $$runs verdicts for $$expected runs"; exit 1; fi; \
	if [ "$$failed" -ne 0 ]; then echo "FAIL $@: $$failed of $$runs runs failed"; exit 1; fi; \
	echo "PASS $@: $$runs runs, every +sp phase after each host run"

.PHONY: sp-phases
