# shared lookup port of the single-port level: proof on the pair, and lockstep with the frozen RTL
SP_PORT_DIR ?= build/sp-port-check
SP_PORT_RTL ?= $(SP_DIR)/rtl
SP_PORT_FILES := ttm_clock_gate.sv ttm_calibration.sv ttm_pair.sv
SP_PORT_HARNESS := checks/sp_port_models.sv checks/sp_port_props.sv checks/sp_port.sby
SP_PORT_TASKS := rule free
SP_PORT_JOBS ?= 4
SP_PORT_TIMEOUT ?= 900

# Both tasks run at once, each as a base case and an induction step. A task passes only with sby's
# PASS, and every labelled assertion of the harness must have reached the rule task's model.
sp-port-proof:
	@for file in $(SP_PORT_HARNESS) $(addprefix $(SP_PORT_RTL)/,$(SP_PORT_FILES)); do \
	    test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@rm -rf $(SP_PORT_DIR)
	@mkdir -p $(SP_PORT_DIR)
	@cp $(SP_PORT_HARNESS) $(addprefix $(SP_PORT_RTL)/,$(SP_PORT_FILES)) $(SP_PORT_DIR)/
	@start=$$(date +%s.%N); \
	cd $(SP_PORT_DIR) && timeout $(SP_PORT_TIMEOUT) sby -f -j $(SP_PORT_JOBS) sp_port.sby $(SP_PORT_TASKS) > sby.log 2>&1; \
	echo "$$(date +%s.%N) - $$start" | bc > seconds
	@rm -f $(SP_PORT_DIR)/results
	@for task in $(SP_PORT_TASKS); do \
	    status=$$(head -1 $(SP_PORT_DIR)/sp_port_$$task/status 2>/dev/null | cut -d' ' -f1); \
	    properties=$$(grep -o 'yosys-smt2-assert [0-9]* [^ ]*' $(SP_PORT_DIR)/sp_port_$$task/model/design_smt2.smt2 2>/dev/null \
	        | awk '{ print $$3 }' | sed 's/^u_pair\.u_calibration\./calibration./' | sort | tr '\n' ' '); \
	    failed=$$(sed -nE 's/.*failed assertion sp_port_props\.(\S+) .*/\1/p' $(SP_PORT_DIR)/sp_port_$$task/logfile.txt 2>/dev/null \
	        | sort -u | tr '\n' ' '); \
	    printf '%-5s %-8s %s\n' $$task "$${status:-none}" "$$properties"; \
	    test -z "$$failed" || echo "      failed: $$failed"; \
	    echo "$$task $${status:-none} $$(echo $$properties | wc -w) $${failed:--}" >> $(SP_PORT_DIR)/results; \
	done
	@labels=$$(sed -nE 's/^\s*([a-z_]+): assert .*/\1/p' checks/sp_port_props.sv | sort -u); \
	model=$$(grep -o 'yosys-smt2-assert [0-9]* [^ ]*' $(SP_PORT_DIR)/sp_port_rule/model/design_smt2.smt2 2>/dev/null | awk '{ print $$3 }'); \
	for label in $$labels; do \
	    echo "$$model" | grep -qx "$$label" || echo "missing $$label" >> $(SP_PORT_DIR)/results; \
	done

# results: task, status, properties in the model, failed properties
sp-port-check: SP_PORT_NAME = sp-port-check
sp-port-check: $(SP_PORT_RTL)/applied
	@$(MAKE) --no-print-directory sp-port-proof SP_PORT_NAME=$@ || { echo "FAIL $@: the proof did not run"; exit 1; }
	@awk -v target=$@ -v tasks="$(SP_PORT_TASKS)" -v seconds=$$(cat $(SP_PORT_DIR)/seconds) \
	    -v depth=$$(sed -nE 's/^depth ([0-9]+)$$/\1/p' checks/sp_port.sby) ' \
	    $$1 == "missing" { missing = missing " " $$2; next } \
	    { runs++; proved = proved (runs > 1 ? ", " : "") $$3 " in " $$1 } \
	    $$2 != "PASS" { failed = failed " " $$1 " (" $$2 ")" } \
	    END { \
	        if (runs != split(tasks, names)) { printf "FAIL %s: %d of %d tasks have a result\n", target, runs, split(tasks, names); exit 1 } \
	        if (failed) { printf "FAIL %s: not proved in%s, see %s\n", target, failed, "$(SP_PORT_DIR)/sby.log"; exit 1 } \
	        if (missing) { printf "FAIL %s: not in the model:%s\n", target, missing; exit 1 } \
	        printf "PASS %s: properties proved by k-induction at depth %d, %s, %.0f s\n", target, depth, proved, seconds \
	    }' $(SP_PORT_DIR)/results

# a broken arbiter must leave the proof with a counterexample
SP_PORT_BAD_DIR := build/sp-port-check-bad
SP_PORT_FAULT := tests/cases/sp_port_fault.patch

$(SP_PORT_BAD_DIR)/rtl/applied: $(SP_PORT_RTL)/applied $(SP_PORT_FAULT)
	rm -rf $(SP_PORT_BAD_DIR)/rtl
	mkdir -p $(SP_PORT_BAD_DIR)/rtl
	cp $(SP_PORT_RTL)/*.sv $(SP_PORT_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -s -p1 -d $(SP_PORT_BAD_DIR) < $(SP_PORT_FAULT)
	touch $@

sp-port-check-bad: $(SP_PORT_BAD_DIR)/rtl/applied
	@$(MAKE) --no-print-directory sp-port-proof SP_PORT_NAME=$@ SP_PORT_DIR=$(SP_PORT_BAD_DIR)/proof \
	    SP_PORT_RTL=$(SP_PORT_BAD_DIR)/rtl || { echo "FAIL $@: the proof did not run"; exit 1; }
	@awk -v target=$@ -v seconds=$$(cat $(SP_PORT_BAD_DIR)/proof/seconds) ' \
	    $$1 == "missing" { next } \
	    $$2 == "FAIL" { found = found " " $$1 ": " $$4 } \
	    END { \
	        if (!found) { printf "FAIL %s: no counterexample on the faulty copy\n", target; exit 1 } \
	        printf "PASS %s: the faulty copy fails in%s, %.0f s\n", target, found, seconds \
	    }' $(SP_PORT_BAD_DIR)/proof/results

# Lockstep as in lp-eco-lockstep, but each run compares only up to the first cycle in which the copy
# delays a request for the port. The frozen RTL's modules take a suffix as in checks/lockstep.mk.
SP_LOCKSTEP_DIR ?= build/sp-lockstep
SP_LOCKSTEP_NAME ?= sp-lockstep
SP_LOCKSTEP_COPY ?= $(SP_RTL_FILES)
SP_LOCKSTEP_FROZEN ?= $(COMPACT_ECO_RTL_FILES)
SP_LOCKSTEP_TB ?= $(SP_DIR)
SP_LOCKSTEP_RUNS ?= $(CHANGE_BENCH_RUNS)
SP_LOCKSTEP_PERIOD := 8.51

SP_LOCKSTEP_BENCH := $(SP_LOCKSTEP_DIR)/verilator/V$(BENCH_TOP)
SP_LOCKSTEP_TB_FILES = $(call CHANGE_BENCH_FILES,$(SP_LOCKSTEP_TB))

$(SP_LOCKSTEP_BENCH): $(BENCH_MODELS) $(SP_LOCKSTEP_COPY) $(SP_LOCKSTEP_FROZEN) checks/sp_lockstep_top.sv $(SP_LOCKSTEP_TB_FILES)
	@rm -rf $(SP_LOCKSTEP_DIR)/copy $(SP_LOCKSTEP_DIR)/frozen
	@mkdir -p $(SP_LOCKSTEP_DIR)/copy $(SP_LOCKSTEP_DIR)/frozen $(SP_LOCKSTEP_DIR)/verilator
	@for file in $(SP_LOCKSTEP_COPY); do \
	    sed -E 's/\bschist_ttm\b/schist_ttm_copy/g' $$file > $(SP_LOCKSTEP_DIR)/copy/$$(basename $$file) || exit 1; \
	done
	@for file in $(SP_LOCKSTEP_FROZEN); do \
	    sed -E 's/\b(schist_ttm|ttm_[A-Za-z0-9_]+)\b/\1_frozen/g' $$file > $(SP_LOCKSTEP_DIR)/frozen/$$(basename $$file) || exit 1; \
	done
	verilator --binary --timing -j $(LOCKSTEP_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -DFUNCTIONAL --top-module $(BENCH_TOP) -Mdir $(SP_LOCKSTEP_DIR)/verilator $(BENCH_MODELS) \
	    $(addprefix $(SP_LOCKSTEP_DIR)/copy/,$(notdir $(SP_LOCKSTEP_COPY))) \
	    $(addprefix $(SP_LOCKSTEP_DIR)/frozen/,$(notdir $(SP_LOCKSTEP_FROZEN))) checks/sp_lockstep_top.sv \
	    $(SP_LOCKSTEP_TB_FILES) > $(SP_LOCKSTEP_DIR)/verilator_build.log 2>&1 \
	    || { tail -40 $(SP_LOCKSTEP_DIR)/verilator_build.log; exit 1; }

# results: run, period, bench verdict, mismatches, comparisons, cycles compared, error lines, seconds
sp-lockstep-runs: $(SP_LOCKSTEP_BENCH)
	@rm -rf $(SP_LOCKSTEP_DIR)/logs $(SP_LOCKSTEP_DIR)/results
	@mkdir -p $(SP_LOCKSTEP_DIR)/logs
	@for run in $(SP_LOCKSTEP_RUNS); do echo "$$run $(SP_LOCKSTEP_PERIOD)"; done | \
	xargs -P $(LOCKSTEP_JOBS) -n 2 sh -c 'log=$(call lockstep_log,$(SP_LOCKSTEP_DIR),$$1,$$2); start=$$(date +%s.%N); \
	    timeout $(LOCKSTEP_TIMEOUT) $(SP_LOCKSTEP_BENCH) $$(echo $$1 | tr "," " ") +verilator+error+limit+50 +verilator+quiet \
	        +verilator+rand+reset+0 +period_ns=$$2 > $$log 2>&1; \
	    echo "$$(date +%s.%N) - $$start" | bc > $$log.seconds' run
	@for run in $(SP_LOCKSTEP_RUNS); do \
	    log=$(call lockstep_log,$(SP_LOCKSTEP_DIR),$$run,$(SP_LOCKSTEP_PERIOD)); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1); \
	    counts=$$(sed -nE 's/^LOCKSTEP ([0-9]+) mismatches in ([0-9]+) comparisons$$/\1 \2/p' $$log 2>/dev/null | tail -1); \
	    cycles=$$(sed -nE 's/^LOCKSTEP CYCLES ([0-9]+) compared, .*/\1/p' $$log 2>/dev/null | tail -1); \
	    stop=$$(sed -nE 's/^LOCKSTEP CYCLES [0-9]+ compared, stopped (.*)/\1/p' $$log 2>/dev/null | tail -1); \
	    errors=$$(grep -c '%Error' $$log 2>/dev/null); \
	    seconds=$$(cat $$log.seconds 2>/dev/null || echo 0); \
	    set -- $${counts:-- -}; \
	    printf '%-40s %-11s %5s mismatches %9s cycles compared, stopped %s  %5.1f s\n' "$$run" "$${verdict:-no verdict}" \
	        "$$1" "$${cycles:--}" "$${stop:-nowhere}" $$seconds; \
	    bench=$$(echo "$$verdict" | cut -c7-); \
	    echo "$$run $(SP_LOCKSTEP_PERIOD) $${bench:--} $$1 $$2 $${cycles:--} $${errors:--} $$seconds" >> $(SP_LOCKSTEP_DIR)/results; \
	done

sp-lockstep: $(SP_LOCKSTEP_TB)/tb/applied $(COMPACT_ECO_DIR)/rtl/applied $(SP_LOCKSTEP_COPY)
	@$(MAKE) --no-print-directory sp-lockstep-runs || { echo "FAIL $(SP_LOCKSTEP_NAME): the lockstep build stopped"; exit 1; }
	@test -s $(SP_LOCKSTEP_DIR)/results || { echo "FAIL $(SP_LOCKSTEP_NAME): no results in $(SP_LOCKSTEP_DIR)"; exit 1; }
	@awk -v expected=$(words $(SP_LOCKSTEP_RUNS)) -v target=$(SP_LOCKSTEP_NAME) -v results=$(SP_LOCKSTEP_DIR)/results ' \
	    { runs++; comparisons += $$5; cycles += $$6 } \
	    $$3 != "PASS" || $$4 != "0" || $$5 !~ /^[0-9]+$$/ || $$6 !~ /^[0-9]+$$/ || $$6 == 0 || $$7 != "0" { failed++ } \
	    END { \
	        if (runs != expected) { printf "FAIL %s: %d of %d runs have a result\n", target, runs, expected; exit 1 } \
	        if (failed) { printf "FAIL %s: %d of %d runs fail\n", target, failed, runs; exit 1 } \
	        printf "PASS %s: %d runs at $(SP_LOCKSTEP_PERIOD) ns, 0 mismatches in %d comparisons over %d cycles compared, per run in %s\n", \
	            target, runs, comparisons, cycles, results \
	    }' $(SP_LOCKSTEP_DIR)/results

# output data that moves while tag_valid is 0
SP_LOCKSTEP_BAD_DIR := build/sp-lockstep-bad
SP_LOCKSTEP_FAULT := tests/cases/sp_output_fault.patch
SP_LOCKSTEP_BAD_COPY := $(addprefix $(SP_LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(SP_RTL_FILES)))
SP_LOCKSTEP_BAD_RUNS := +test=workload +test=traffic,+seed=1 +test=backpressure,+seed=3,+lost=drops

$(SP_LOCKSTEP_BAD_DIR)/rtl/applied: $(SP_DIR)/rtl/applied $(SP_LOCKSTEP_FAULT)
	rm -rf $(SP_LOCKSTEP_BAD_DIR)/rtl
	mkdir -p $(SP_LOCKSTEP_BAD_DIR)/rtl
	cp $(SP_RTL_FILES) $(SP_LOCKSTEP_BAD_DIR)/rtl/
	patch --no-backup-if-mismatch -s -p1 -d $(SP_LOCKSTEP_BAD_DIR) < $(SP_LOCKSTEP_FAULT)
	touch $@

$(SP_LOCKSTEP_BAD_COPY): $(SP_LOCKSTEP_BAD_DIR)/rtl/applied ;

sp-lockstep-bad: $(SP_LOCKSTEP_BAD_DIR)/rtl/applied $(SP_LOCKSTEP_TB)/tb/applied $(COMPACT_ECO_DIR)/rtl/applied
	@$(MAKE) --no-print-directory sp-lockstep-runs SP_LOCKSTEP_DIR=$(SP_LOCKSTEP_BAD_DIR) SP_LOCKSTEP_COPY="$(SP_LOCKSTEP_BAD_COPY)" \
	    SP_LOCKSTEP_RUNS="$(SP_LOCKSTEP_BAD_RUNS)" || { echo "FAIL $@: the lockstep build stopped"; exit 1; }
	@test -s $(SP_LOCKSTEP_BAD_DIR)/results || { echo "FAIL $@: no results in $(SP_LOCKSTEP_BAD_DIR)"; exit 1; }
	@echo "first in $(firstword $(SP_LOCKSTEP_BAD_RUNS)): $$(grep -m1 -o 'lockstep mismatch.*' \
	    $(call lockstep_log,$(SP_LOCKSTEP_BAD_DIR),$(firstword $(SP_LOCKSTEP_BAD_RUNS)),$(SP_LOCKSTEP_PERIOD)) || echo none)"
	@awk -v expected=$(words $(SP_LOCKSTEP_BAD_RUNS)) -v target=$@ ' \
	    { runs++ } \
	    $$4 !~ /^[1-9][0-9]*$$/ || $$6 !~ /^[0-9]+$$/ { missed++ } \
	    $$3 == "PASS" { bench++ } \
	    END { \
	        if (runs != expected) { printf "FAIL %s: %d of %d runs have a result\n", target, runs, expected; exit 1 } \
	        if (missed) { printf "FAIL %s: the lockstep found no mismatch in %d of %d runs\n", target, missed, runs; exit 1 } \
	        printf "PASS %s: mismatches in every run, while the bench passes %d of %d on the faulty copy\n", target, bench, runs \
	    }' $(SP_LOCKSTEP_BAD_DIR)/results

.PHONY: sp-port-proof sp-port-check sp-port-check-bad sp-lockstep-runs sp-lockstep sp-lockstep-bad
