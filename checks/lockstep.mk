# lockstep of the low-power copy and the frozen RTL
LOCKSTEP_DIR ?= build/lockstep
LOCKSTEP_COPY ?= $(LP_RTL_FILES)
LOCKSTEP_FROZEN ?= $(sort $(wildcard rtl/*.sv))
LOCKSTEP_RUNS ?= $(BENCH_RUNS)
LOCKSTEP_PERIODS ?= 8.0 8.51
LOCKSTEP_JOBS ?= 4
LOCKSTEP_THREADS ?= 4
LOCKSTEP_TIMEOUT ?= 600
LOCKSTEP_NAME ?= lp-lockstep

LOCKSTEP_BENCH := $(LOCKSTEP_DIR)/verilator/V$(BENCH_TOP)
LOCKSTEP_SOURCES := $(BENCH_MODELS) $(addprefix $(LOCKSTEP_DIR)/copy/,$(notdir $(LOCKSTEP_COPY))) \
    $(addprefix $(LOCKSTEP_DIR)/frozen/,$(notdir $(LOCKSTEP_FROZEN))) checks/lockstep_top.sv $(BENCH_FILES)

# The copy keeps its ttm_ module names and only its top is renamed, so every project module of the
# frozen RTL takes a suffix.
$(LOCKSTEP_BENCH): $(BENCH_MODELS) $(LOCKSTEP_COPY) $(LOCKSTEP_FROZEN) checks/lockstep_top.sv $(BENCH_FILES)
	@rm -rf $(LOCKSTEP_DIR)/copy $(LOCKSTEP_DIR)/frozen
	@mkdir -p $(LOCKSTEP_DIR)/copy $(LOCKSTEP_DIR)/frozen $(LOCKSTEP_DIR)/verilator
	@for file in $(LOCKSTEP_COPY); do \
	    sed -E 's/\bschist_ttm\b/schist_ttm_copy/g' $$file > $(LOCKSTEP_DIR)/copy/$$(basename $$file) || exit 1; \
	done
	@for file in $(LOCKSTEP_FROZEN); do \
	    sed -E 's/\b(schist_ttm|ttm_[A-Za-z0-9_]+)\b/\1_frozen/g' $$file > $(LOCKSTEP_DIR)/frozen/$$(basename $$file) || exit 1; \
	done
	verilator --binary --timing -j $(LOCKSTEP_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module $(BENCH_TOP) -Mdir $(LOCKSTEP_DIR)/verilator $(LOCKSTEP_SOURCES) \
	    > $(LOCKSTEP_DIR)/verilator_build.log 2>&1 || { tail -40 $(LOCKSTEP_DIR)/verilator_build.log; exit 1; }

lockstep_log = $(1)/logs/$$(echo $(2) | tr -d "+" | tr ",=" "_-")_$(3).log

# Both instances must start from the same state, so the zero start is given explicitly. From a random
# start reg_ack and reg_rdata differ until the first reg_clk edge and the first read, because the
# synchronized reset can start low without an edge and the read data has no reset.
lockstep-runs: $(LOCKSTEP_BENCH)
	@rm -rf $(LOCKSTEP_DIR)/logs $(LOCKSTEP_DIR)/results
	@mkdir -p $(LOCKSTEP_DIR)/logs
	@for period in $(LOCKSTEP_PERIODS); do for run in $(LOCKSTEP_RUNS); do echo "$$run $$period"; done; done | \
	xargs -P $(LOCKSTEP_JOBS) -n 2 sh -c 'log=$(call lockstep_log,$(LOCKSTEP_DIR),$$1,$$2); start=$$(date +%s.%N); \
	    timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_BENCH) $$(echo $$1 | tr "," " ") +verilator+error+limit+50 +verilator+quiet \
	        +verilator+rand+reset+0 +period_ns=$$2 > $$log 2>&1; \
	    echo "$$(date +%s.%N) - $$start" | bc > $$log.seconds' run
	@for period in $(LOCKSTEP_PERIODS); do for run in $(LOCKSTEP_RUNS); do \
	    log=$(call lockstep_log,$(LOCKSTEP_DIR),$$run,$$period); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    lockstep=$$(grep -E '^LOCKSTEP ' $$log 2>/dev/null | tail -1); \
	    counts=$$(echo "$$lockstep" | sed -nE 's/^LOCKSTEP ([0-9]+) mismatches in ([0-9]+) comparisons$$/\1 \2/p'); \
	    errors=$$(grep -c '%Error' $$log 2>/dev/null); \
	    seconds=$$(cat $$log.seconds 2>/dev/null || echo 0); \
	    printf '%-30s %4s ns  %-11s %-50s %6.1f s\n' "$$run" $$period "$${verdict:-no verdict}" \
	        "$${lockstep:-no lockstep line}" $$seconds; \
	    bench=$$(echo "$$verdict" | cut -c7-); \
	    set -- $${counts:-- -}; \
	    echo "$$run $$period $${bench:--} $$1 $$2 $${errors:--} $$seconds" >> $(LOCKSTEP_DIR)/results; \
	done; done

# results: run, period, bench verdict, mismatches, comparisons, error lines, seconds
lp-lockstep: $(LP_RTL_DIR)/applied
	@$(MAKE) --no-print-directory lockstep-runs || { echo "FAIL $(LOCKSTEP_NAME): the lockstep build stopped"; exit 1; }
	@test -s $(LOCKSTEP_DIR)/results || { echo "FAIL $(LOCKSTEP_NAME): no results in $(LOCKSTEP_DIR)"; exit 1; }
	@expected=$$(( $(words $(LOCKSTEP_RUNS)) * $(words $(LOCKSTEP_PERIODS)) )); \
	awk -v expected=$$expected -v target=$(LOCKSTEP_NAME) -v periods="$(strip $(LOCKSTEP_PERIODS))" ' \
	    { runs++; comparisons += $$5 } \
	    $$3 != "PASS" || $$4 != "0" || $$5 !~ /^[0-9]+$$/ || $$5 == 0 || $$6 != "0" { failed++ } \
	    END { \
	        if (runs != expected) { printf "FAIL %s: %d of %d runs have a result\n", target, runs, expected; exit 1 } \
	        if (failed) { printf "FAIL %s: %d of %d runs fail\n", target, failed, runs; exit 1 } \
	        gsub(/ /, " and ", periods); \
	        printf "PASS %s: %d runs at %s ns, 0 mismatches in %d comparisons\n", target, runs, periods, comparisons \
	    }' $(LOCKSTEP_DIR)/results

# output data that moves while tag_valid is 0
LOCKSTEP_BAD_DIR := build/lp-lockstep-bad
LOCKSTEP_BAD_FAULT := tests/cases/lp_output_fault.patch
LOCKSTEP_BAD_COPY := $(addprefix $(LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(LP_RTL_FILES)))
LOCKSTEP_BAD_RUNS := +test=workload +test=traffic,+seed=1 +test=backpressure,+seed=3

$(LOCKSTEP_BAD_DIR)/rtl/applied: $(LP_RTL_DIR)/applied $(LOCKSTEP_BAD_FAULT)
	rm -rf $(LOCKSTEP_BAD_DIR)/rtl
	mkdir -p $(LOCKSTEP_BAD_DIR)/rtl
	cp $(LP_RTL_FILES) $(LOCKSTEP_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -s -p1 -d $(LOCKSTEP_BAD_DIR) < $(LOCKSTEP_BAD_FAULT)
	touch $@

$(LOCKSTEP_BAD_COPY): $(LOCKSTEP_BAD_DIR)/rtl/applied ;

# The bench's verdict in these runs is its verdict on the faulty copy, since the frozen instance
# only observes.
lp-lockstep-bad: $(LOCKSTEP_BAD_DIR)/rtl/applied
	@$(MAKE) --no-print-directory lockstep-runs LOCKSTEP_DIR=$(LOCKSTEP_BAD_DIR) LOCKSTEP_COPY="$(LOCKSTEP_BAD_COPY)" \
	    LOCKSTEP_RUNS="$(LOCKSTEP_BAD_RUNS)" LOCKSTEP_PERIODS=8.0 || { echo "FAIL $@: the lockstep build stopped"; exit 1; }
	@test -s $(LOCKSTEP_BAD_DIR)/results || { echo "FAIL $@: no results in $(LOCKSTEP_BAD_DIR)"; exit 1; }
	@echo "first in $(firstword $(LOCKSTEP_BAD_RUNS)): $$(grep -m1 -o 'lockstep mismatch.*' \
	    $(call lockstep_log,$(LOCKSTEP_BAD_DIR),$(firstword $(LOCKSTEP_BAD_RUNS)),8.0) || echo none)"
	@awk -v expected=$(words $(LOCKSTEP_BAD_RUNS)) -v target=$@ ' \
	    { runs++ } \
	    $$4 !~ /^[1-9][0-9]*$$/ || $$5 !~ /^[0-9]+$$/ { missed++ } \
	    $$3 == "PASS" { bench++ } \
	    END { \
	        if (runs != expected) { printf "FAIL %s: %d of %d runs have a result\n", target, runs, expected; exit 1 } \
	        if (missed) { printf "FAIL %s: the lockstep found no mismatch in %d of %d runs\n", target, missed, runs; exit 1 } \
	        printf "PASS %s: mismatches in every run, while the bench passes %d of %d on the faulty copy\n", target, bench, runs \
	    }' $(LOCKSTEP_BAD_DIR)/results

lp-bench-851: $(LP_RTL_DIR)/applied
	@$(MAKE) --no-print-directory bench BENCH_RTL="$(LP_RTL_FILES)" BENCH_DIR=build/lp-bench-851 PERIOD_NS=8.51 \
	    && echo "PASS $@: every run passes on the copy at 8.51 ns" \
	    || { echo "FAIL $@: a run fails on the copy at 8.51 ns, see build/lp-bench-851/logs"; exit 1; }

.PHONY: lockstep-runs lp-lockstep lp-lockstep-bad lp-bench-851
