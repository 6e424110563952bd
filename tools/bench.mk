# Testbench runs: Verilator builds the bench, Poppy repeats it in four states and from a random start.
BENCH_DIR ?= build/bench
BENCH_TOP := schist_ttm_tb
BENCH_FILES := tb/ttm_model_pkg.sv tb/schist_ttm_tb.sv
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_THREADS ?= 3
BENCH_SEED ?= 1
PERIOD_NS ?= 8.51

SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
                $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
                $(CELL_MODEL_DIR)/sg13g2_udp.v

# one entry a run, as in design.json, with spaces inside an entry written as commas
BENCH_RUNS := +test=workload \
              +test=traffic,+seed=1 \
              +test=traffic,+seed=2 \
              +test=backpressure,+seed=3 \
              +test=epochs,+seed=4 \
              +test=range,+seed=5 \
              +test=contention,+seed=6 \
              +test=calibrate,+seed=7 \
              +test=dark,+seed=8 \
              +test=registers,+seed=9 \
              +test=resets,+seed=10 \
              +test=resets,+seed=11

BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
VERILATOR_BENCH := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(VERILATOR_BENCH): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_SOURCES) \
	    > $(BENCH_DIR)/verilator_build.log 2>&1 || { tail -40 $(BENCH_DIR)/verilator_build.log; exit 1; }

# every run, with the error limit raised so that a failing run lists all its mismatches;
# the verdict is the last BENCH line, because the simulator prints one of its own after it
bench: $(VERILATOR_BENCH)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d '+' | tr ',=' '_-'); \
	    start=$$(date +%s.%N); \
	    $(VERILATOR_BENCH) $$(echo $$run | tr ',' ' ') +verilator+error+limit+50 +verilator+quiet +period_ns=$(PERIOD_NS) \
	        > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/logs/$$name.log | tail -1); \
	    printf '%-30s %-11s %6.1f s\n' "$$run" "$${verdict:-no verdict}" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $(BENCH_DIR)/logs/$$name.log; then failed=1; fi; \
	done; exit $$failed

# one run in four states: make bench-poppy RUN=+test=traffic,+seed=1
RUN ?= +test=workload
POPPY_FLAGS := --timescale 1ns/1ps -DFUNCTIONAL --top $(BENCH_TOP) --threads 1 --seed $(BENCH_SEED)

bench-poppy:
	poppy sim $(POPPY_FLAGS) $(BENCH_SOURCES) $$(echo '$(RUN)' | tr ',' ' ') +period_ns=$(PERIOD_NS)

# the same from a random two-state start of the design
bench-random:
	poppy sim $(POPPY_FLAGS) --two-state=random:$(BENCH_SEED) --two-state-module schist_ttm \
	    $(BENCH_SOURCES) $$(echo '$(RUN)' | tr ',' ' ') +period_ns=$(PERIOD_NS)

.PHONY: bench bench-poppy bench-random
