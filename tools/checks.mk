# Poppy runs the simulations of the checks, laypnr reads their netlists and layouts, and KLayout reads the GDS.
CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(BUILD_DIR)/6_final.v
CHECK_LAYOUT ?= $(BUILD_DIR)/6_final.odb
CHECK_GDS ?= $(BUILD_DIR)/6_final.gds
CHECK_SDC ?= constraints/$(DESIGN)_func.sdc
CHECK_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
UTILIZATION_STAGE ?= final
CHECK_TIMEOUT ?= 1800
PYTHON_EXE ?= python3

KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_MODELS := $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v
KIT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
           $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
           $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds \
           $(KIT_DIR)/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds

# laypnr names the cells of its hold repair by this prefix
HOLD_CELL_PREFIX := hold

CHECK_LAYPNR := laypnr -no_init -no_splash -exit -threads 1
CHECK_POPPY := poppy sim --threads 1 --build-threads 3 --timescale 1ns/1ps -nospecify

# $(1) names the check, $(2) is the step's log and $(3) its command. A step passes on exit status 0
# with a PASS line and no FAIL line; anything else ends the recipe with one FAIL line.
define check_step
@mkdir -p $(dir $(2))
@status=0; timeout $(CHECK_TIMEOUT) $(3) > $(2) 2>&1 || status=$$?; \
if [ $$status -ne 0 ] || grep -q 'FAIL ' $(2) || ! grep -q '^PASS ' $(2); then \
    reason=$$(grep -m1 -o 'FAIL .*' $(2) | sed 's/^FAIL [^:]*: //'); \
    echo "FAIL $(1): $${reason:-stopped with status $$status and no verdict, see $(2)}"; \
    exit 1; \
fi
endef

# $(1) names the check, $(2) is a file that it reads
define check_input
@test -s $(2) || { echo "FAIL $(1): no file $(2)"; exit 1; }
endef

# text of the PASS line in a step's log
pass_text = $$(sed -n 's/^PASS [^:]*: //p' $(1) | tail -1)

check-scan-shift:
	$(call check_input,$@,$(CHECK_NETLIST))
	$(call check_step,$@,$(CHECKS_DIR)/scan_chains.log,env CHECK_NETLIST=$(CHECK_NETLIST) \
	    CHAIN_ARGUMENTS=$(CHECKS_DIR)/chains.args $(CHECK_LAYPNR) checks/scan_chains.tcl)
	@grep '^chain ' $(CHECKS_DIR)/scan_chains.log
	$(call check_step,$@,$(CHECKS_DIR)/scan_shift.log,$(CHECK_POPPY) --top scan_shift_tb \
	    $(CHECK_MODELS) $(CHECK_NETLIST) checks/scan_shift_tb.sv -f $(CHECKS_DIR)/chains.args)
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/scan_chains.log), $(call pass_text,$(CHECKS_DIR)/scan_shift.log)"

check-reset-x:
	$(call check_input,$@,$(CHECK_NETLIST))
	$(call check_step,$@,$(CHECKS_DIR)/reset_x_rtl.log,$(CHECK_POPPY) --top reset_x_tb \
	    $(addprefix -I,$(RTL_INCLUDES)) $(CHECK_MODELS) $(RTL_FILES) checks/reset_x_tb.sv)
	$(call check_step,$@,$(CHECKS_DIR)/reset_x_netlist.log,$(CHECK_POPPY) --top reset_x_tb \
	    $(CHECK_MODELS) $(CHECK_NETLIST) checks/reset_x_tb.sv)
	@echo "PASS $@: RTL and $(CHECK_NETLIST), $(call pass_text,$(CHECKS_DIR)/reset_x_netlist.log)"

check-utilization:
	$(call check_step,$@,$(CHECKS_DIR)/utilization.log,env CHECK_LAYOUT=$(CHECK_LAYOUT) \
	    CHECK_STAGE=$(UTILIZATION_STAGE) $(CHECK_LAYPNR) checks/utilization.tcl)
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/utilization.log)"

check-clock-tree:
	$(call check_step,$@,$(CHECKS_DIR)/clock_tree_slow.log,env CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CORNER=slow \
	    CHECK_SPEF=$(CHECKS_DIR)/clock_tree_slow.spef CHECK_SDC=$(CHECK_SDC) CHECK_RULES=$(CHECK_RULES) $(CHECK_LAYPNR) checks/clock_tree.tcl)
	$(call check_step,$@,$(CHECKS_DIR)/clock_tree_fast.log,env CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_CORNER=fast \
	    CHECK_SPEF=$(CHECKS_DIR)/clock_tree_fast.spef CHECK_SDC=$(CHECK_SDC) CHECK_RULES=$(CHECK_RULES) $(CHECK_LAYPNR) checks/clock_tree.tcl)
	@grep -h '^corner ' $(CHECKS_DIR)/clock_tree_slow.log
	@grep -h -E '^(slow|fast) ' $(CHECKS_DIR)/clock_tree_slow.log $(CHECKS_DIR)/clock_tree_fast.log
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/clock_tree_slow.log); $(call pass_text,$(CHECKS_DIR)/clock_tree_fast.log)"

check-hold-buffers:
	$(call check_step,$@,$(CHECKS_DIR)/hold_buffers.log,env CHECK_LAYOUT=$(CHECK_LAYOUT) \
	    HOLD_CELL_PREFIX=$(HOLD_CELL_PREFIX) $(CHECK_LAYPNR) checks/hold_buffers.tcl)
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/hold_buffers.log)"

check-topmetal2:
	$(call check_input,$@,$(CHECK_GDS))
	$(call check_step,$@,$(CHECKS_DIR)/topmetal2.log,$(PYTHON_EXE) checks/topmetal2.py $(CHECK_GDS) \
	    --layer-map $(PLATFORM_DIR)/sg13g2.map --kit-gds $(KIT_GDS))
	@echo "PASS $@: $(call pass_text,$(CHECKS_DIR)/topmetal2.log)"

# every check on the final layout, each run to its end
CHECK_TARGETS := check-scan-shift check-reset-x check-utilization check-clock-tree check-hold-buffers check-topmetal2

checks:
	@failed=0; for target in $(CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

.PHONY: checks $(CHECK_TARGETS)

# Each check once on a bad input derived from the build outputs, where it must fail.
BAD_DIR := $(CHECKS_DIR)/bad

bad-inputs:
	@mkdir -p $(BAD_DIR)
	@for fault in scan_enable_cut lockup_bypass tag_valid_unreset; do \
	    tclsh tests/cases/netlist_faults.tcl $$fault $(CHECK_NETLIST) $(BAD_DIR)/$$fault.v > /dev/null || exit 1; \
	done
	@for fault in cell_outside_core delay_cells; do \
	    tclsh tests/cases/def_faults.tcl $$fault $(basename $(CHECK_LAYOUT)).def $(BAD_DIR)/$$fault.def || exit 1; \
	done
	@for shapes in rectangle wide_pair; do \
	    $(PYTHON_EXE) tests/cases/topmetal2_shapes.py $(CHECK_GDS) $(BAD_DIR)/topmetal2_$$shapes.gds --case $$shapes || exit 1; \
	done

check-bad-inputs: bad-inputs
	@passed=""; for case in \
	    "check-scan-shift CHECK_NETLIST=$(BAD_DIR)/scan_enable_cut.v" \
	    "check-scan-shift CHECK_NETLIST=$(BAD_DIR)/lockup_bypass.v" \
	    "check-reset-x CHECK_NETLIST=$(BAD_DIR)/tag_valid_unreset.v" \
	    "check-utilization CHECK_LAYOUT=$(BAD_DIR)/cell_outside_core.def" \
	    "check-utilization CHECK_LAYOUT=$(BUILD_DIR)/4_cts.odb UTILIZATION_STAGE=floorplan" \
	    "check-clock-tree CHECK_LAYOUT=$(BUILD_DIR)/3_place.odb" \
	    "check-hold-buffers CHECK_LAYOUT=$(BAD_DIR)/delay_cells.def" \
	    "check-topmetal2 CHECK_GDS=$(BAD_DIR)/topmetal2_rectangle.gds" \
	    "check-topmetal2 CHECK_GDS=$(BAD_DIR)/topmetal2_wide_pair.gds"; do \
	    echo "$$case"; \
	    if $(MAKE) --no-print-directory -s $$case CHECKS_DIR=$(BAD_DIR)/logs > $(BAD_DIR)/run.log 2>&1; then passed="$$passed; $$case"; fi; \
	    grep -E '^(PASS|FAIL) ' $(BAD_DIR)/run.log | sed 's/^/    /'; \
	done; \
	test -z "$$passed" || { echo "FAIL $@: bad inputs passed$$passed"; exit 1; }
	@echo "PASS $@: every check failed on its bad input"

.PHONY: bad-inputs check-bad-inputs
