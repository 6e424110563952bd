# workload activity from a simulation of the RTL in ACTIVITY_RTL
ACTIVITY_DIR = $(BUILD_DIR)/activity
ACTIVITY_RTL ?= $(RTL_FILES)
ACTIVITY_SAIF ?= $(ACTIVITY_DIR)/workload.saif
ACTIVITY_RUN ?= +test=workload
ACTIVITY_TOP := activity_top
ACTIVITY_SCOPE := $(ACTIVITY_TOP)/bench/dut
ACTIVITY_PERIOD_NS ?= $(shell python3 -c 'import json; print([clock["period_ns"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "core_clk"][0])')
ACTIVITY_SOURCES = $(BENCH_MODELS) $(ACTIVITY_RTL) $(BENCH_FILES) $(FLOW_DIR)/lib/activity_top.sv
ACTIVITY_BINARY = $(ACTIVITY_DIR)/verilator/V$(ACTIVITY_TOP)

# the simulation is built again when the content of its sources or the run changes
$(ACTIVITY_DIR)/sources.hash: $(ACTIVITY_SOURCES) FORCE
	@test -n "$(ACTIVITY_RTL)" || { echo "no RTL files: $(DESIGN_JSON) is missing or lists none"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(ACTIVITY_SOURCES); echo '$(ACTIVITY_RUN) $(ACTIVITY_PERIOD_NS) $(RTL_INCLUDES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ACTIVITY_BINARY): $(ACTIVITY_DIR)/sources.hash
	rm -rf $(@D)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    --trace-saif --trace-underscore -DFUNCTIONAL $(addprefix -I,$(RTL_INCLUDES)) --top-module $(ACTIVITY_TOP) \
	    -Mdir $(@D) $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/verilator_build.log 2>&1 \
	    || { tail -40 $(ACTIVITY_DIR)/verilator_build.log; exit 1; }

# the SAIF is kept only from a passing run
$(ACTIVITY_SAIF): $(ACTIVITY_BINARY)
	$(ACTIVITY_BINARY) $(ACTIVITY_RUN) +period_ns=$(ACTIVITY_PERIOD_NS) +saif=$@.new +verilator+quiet \
	    > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ACTIVITY_DIR)/workload.log | tail -1); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $(ACTIVITY_DIR)/workload.log; then \
	    echo "the workload run did not pass: $${verdict:-no verdict}"; rm -f $@.new; exit 1; fi
	mv $@.new $@

activity: $(ACTIVITY_SAIF)

# Power at the typical corner on a stage's database (3_place, 4_cts, 5_1_grt or 6_final), on the
# extraction given as POWER_SPEF or else on estimates. The target reads the database and does not build it.
POWER_STAGE ?= 6_final
POWER_SPEF ?=

power-estimate: $(ACTIVITY_SAIF)
	@test -f $(BUILD_DIR)/$(POWER_STAGE).odb || { echo "no database $(BUILD_DIR)/$(POWER_STAGE).odb"; exit 1; }
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	POWER_STAGE=$(POWER_STAGE) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(ACTIVITY_SAIF) POWER_SCOPE=$(ACTIVITY_SCOPE) \
	    $(call run_layout_script,$(FLOW_DIR)/lib/power_estimate.tcl,power_estimate_$(POWER_STAGE))

.PHONY: activity power-estimate
