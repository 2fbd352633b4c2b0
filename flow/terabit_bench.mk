# Terabit grade's testbench lines against C0's RTL at the grade's period

TERABIT_BENCH      = $(TERABIT_BUILD)/bench
TERABIT_REFERENCE  = $(TERABIT_BUILD)/c0_reference
TERABIT_LINES      = $(TERABIT_BUILD)/bench_lines
TERABIT_SIMULATORS = verilator sim

.PHONY: terabit-bench-reference terabit-bench-lines terabit-bench-compare terabit-bench-verdicts terabit-bench-lines-cases

# C0's RTL with the grade's runs and period. The ring clock stays at 8 ns in both, so C0's own runs at 1.111 ns
# are no reference. Both simulators run even when the first fails.
TERABIT_REFERENCE_MAKE = $(C0_MAKE) TB_DESIGN=design_terabit.json TB_OWN_RUNS='$(TB_C0_OWN_RUNS)' \
                         TB_PERIOD=$(TERABIT_TB_PERIOD) TB_BUILD=$(TERABIT_REFERENCE)

terabit-bench-reference: c0-rtl
	@status=0; \
	for target in bench-verilator bench-sim; do $(TERABIT_REFERENCE_MAKE) $$target || status=1; done; \
	exit $$status

# Runs that fail in both benches alike, each with its row in signoff/pending. The four-state simulator's
# b0_overdue run aims its STATUS accesses for the 1.111 ns core clock and misses the overdue edge at 888 ps, on
# C0's RTL as on the grade's. The testbench is locked, so the run stays in as a listed miss.
TERABIT_LISTED_MISSES ?= sim/test=b0_overdue,seed=22,revision=C0

# terabit_failed_runs: the run logs of folder $(1) without a BENCH PASS line, as SIMULATOR/RUN
terabit_failed_runs = for simulator in $(TERABIT_SIMULATORS); do \
	  for log in $(1)/$$simulator/test=*.log; do \
	    grep -q '^BENCH PASS' $$log || echo $$simulator/$$(basename $$log .log); \
	  done; done | sort

# The grade's bench, then the reference, then the comparison and the verdicts
terabit-bench-lines: terabit-rtl c0-rtl
	@rm -rf $(TERABIT_LINES) && mkdir -p $(TERABIT_LINES)
	@$(TERABIT_MAKE) bench TB_BUILD=$(TERABIT_BENCH) > $(TERABIT_LINES)/grade_bench.log 2>&1; \
	  echo "the grade's bench: exit $$?, log in $(TERABIT_LINES)/grade_bench.log"
	@$(MAKE) --no-print-directory terabit-bench-reference > $(TERABIT_LINES)/reference_bench.log 2>&1; \
	  echo "C0's bench at $(TERABIT_TB_PERIOD) ns: exit $$?, log in $(TERABIT_LINES)/reference_bench.log"
	@$(MAKE) --no-print-directory terabit-bench-compare \
	  || echo "the result lines differ or could not be compared" >> $(TERABIT_LINES)/benches.txt
	@$(MAKE) --no-print-directory terabit-bench-verdicts \
	  || echo "a failed run is no listed miss, or a listed miss passed" >> $(TERABIT_LINES)/benches.txt
	@if [ -s $(TERABIT_LINES)/benches.txt ]; then sed 's/^/FAIL  /' $(TERABIT_LINES)/benches.txt; exit 1; fi
	@echo "PASS  the grade's bench lines equal C0's at $(TERABIT_TB_PERIOD) ns in both simulators, every failed run a listed miss"

# A run that fails must fail in both benches and be a listed miss, and a listed miss that passes fails too, since
# its row must then go
terabit-bench-verdicts:
	@mkdir -p $(TERABIT_LINES)
	@($(call terabit_failed_runs,$(TERABIT_BENCH))) > $(TERABIT_LINES)/grade_failed.txt
	@($(call terabit_failed_runs,$(TERABIT_REFERENCE))) > $(TERABIT_LINES)/reference_failed.txt
	@printf '%s\n' $(TERABIT_LISTED_MISSES) | sed '/^$$/d' | sort > $(TERABIT_LINES)/listed.txt
	@rm -f $(TERABIT_LINES)/verdicts.txt; \
	for side in grade reference; do \
	  for run in $$(comm -23 $(TERABIT_LINES)/$${side}_failed.txt $(TERABIT_LINES)/listed.txt); do \
	    echo "$$run failed in the $$side's bench and is no listed miss" >> $(TERABIT_LINES)/verdicts.txt; done; \
	  for run in $$(comm -13 $(TERABIT_LINES)/$${side}_failed.txt $(TERABIT_LINES)/listed.txt); do \
	    echo "$$run is a listed miss but passed in the $$side's bench, so its row must go" >> $(TERABIT_LINES)/verdicts.txt; done; \
	done; \
	for run in $(TERABIT_LISTED_MISSES); do \
	  grep -qx "$$run" $(TERABIT_LINES)/grade_failed.txt && echo "listed miss  $$run: $$(grep -m 1 '^BENCH' $(TERABIT_BENCH)/$$run.log)"; \
	done; \
	if [ -s $(TERABIT_LINES)/verdicts.txt ]; then sed 's/^/FAIL  /' $(TERABIT_LINES)/verdicts.txt; exit 1; fi

# terabit_logs: every run of $(1)/runs.txt has a log with a BENCH line in each simulator's folder, and no
# other log there has one
define terabit_logs
	@test -s $(1)/runs.txt || { echo "FAIL  $(1)/runs.txt is missing or empty"; exit 1; }
	@for simulator in $(TERABIT_SIMULATORS); do \
	  test -d $(1)/$$simulator || { echo "FAIL  $(1)/$$simulator is missing"; exit 1; }; \
	  runs=0; \
	  while read -r args; do \
	    runs=$$((runs + 1)); \
	    log=$(1)/$$simulator/$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g').log; \
	    grep -q '^BENCH' $$log 2>/dev/null || { echo "FAIL  $$log is missing or has no BENCH line"; exit 1; }; \
	  done < $(1)/runs.txt; \
	  logs=$$(grep -rl --include='*.log' '^BENCH' $(1)/$$simulator | wc -l); \
	  if [ $$logs -ne $$runs ]; then echo "FAIL  $(1)/$$simulator: $$logs run logs for $$runs runs"; exit 1; fi; \
	  echo "$(1)/$$simulator: $$logs run logs for $$runs runs"; \
	done
endef

# Exact comparison both ways in each simulator, of two folders that ran the same runs
terabit-bench-compare:
	$(call terabit_logs,$(TERABIT_BENCH))
	$(call terabit_logs,$(TERABIT_REFERENCE))
	@cmp -s $(TERABIT_BENCH)/runs.txt $(TERABIT_REFERENCE)/runs.txt || { \
	  diff $(TERABIT_REFERENCE)/runs.txt $(TERABIT_BENCH)/runs.txt; echo "FAIL  the two folders hold other runs"; exit 1; }
	@mkdir -p $(TERABIT_LINES)
	@status=0; \
	for simulator in $(TERABIT_SIMULATORS); do \
	  for way in reference grade; do \
	    if [ $$way = reference ]; then first=$(TERABIT_REFERENCE); second=$(TERABIT_BENCH); \
	    else first=$(TERABIT_BENCH); second=$(TERABIT_REFERENCE); fi; \
	    report=$(TERABIT_LINES)/$${simulator}_against_$$way.txt; \
	    $(PYTHON) scripts/compare_bench_lines.py --exact $$first/$$simulator $$second/$$simulator > $$report 2>&1 \
	      || status=1; \
	    grep -A 1 '^FAIL' $$report | head -n 20; \
	    echo "$$simulator against the $$way: $$(tail -n 1 $$report)"; \
	  done; \
	done; \
	exit $$status

# terabit_compare_fails: case name, grade's and reference folders, and the text the failure must print
define terabit_compare_fails
	@log=$(TERABIT_CASES_DIR)/compare_$(1).txt; \
	if $(MAKE) --no-print-directory terabit-bench-compare TERABIT_BENCH=$(2) TERABIT_REFERENCE=$(3) \
	     TERABIT_LINES=$(TERABIT_CASES_DIR)/compare_$(1) > $$log 2>&1; then \
	  echo "FAIL  the comparison target passed the $(1) case"; exit 1; \
	elif ! grep -q '$(strip $(4))' $$log; then \
	  cat $$log; echo "FAIL  the comparison target failed the $(1) case without '$(strip $(4))'"; exit 1; \
	else echo "pass  the comparison target fails on the $(1) case: $$(grep -m 1 '^FAIL' $$log)"; fi
endef

# Bad cases of the exact comparison. The reference must equal itself, and a copy with one added line must pass
# the comparison that allows added lines but fail the exact one on that line alone. The changed logs must fail
# in all three logs, the one with an added line only among them. Then the comparison target must fail on a
# missing folder, on a folder with fewer logs than runs and on the added line.
TERABIT_LINES_CASES = tests/cases/bench_lines
TERABIT_CASES_DIR   = $(TERABIT_LINES)/cases

terabit-bench-lines-cases:
	@rm -rf $(TERABIT_CASES_DIR) && mkdir -p $(TERABIT_CASES_DIR)
	@$(PYTHON) scripts/compare_bench_lines.py --exact $(TERABIT_LINES_CASES)/reference \
	  $(TERABIT_LINES_CASES)/reference > $(TERABIT_CASES_DIR)/same.txt 2>&1 || { \
	  cat $(TERABIT_CASES_DIR)/same.txt; echo "FAIL  the exact comparison failed the reference against itself"; exit 1; }
	@echo "pass  the exact comparison passes the reference against itself"
	@$(PYTHON) scripts/compare_bench_lines.py $(TERABIT_LINES_CASES)/reference $(TERABIT_LINES_CASES)/added \
	  > $(TERABIT_CASES_DIR)/added_allowed.txt 2>&1 || { \
	  cat $(TERABIT_CASES_DIR)/added_allowed.txt; echo "FAIL  the added line fails where added lines are allowed"; exit 1; }
	@echo "pass  the comparison that allows added lines passes it: $$(tail -n 1 $(TERABIT_CASES_DIR)/added_allowed.txt)"
	@report=$(TERABIT_CASES_DIR)/added.txt; \
	if $(PYTHON) scripts/compare_bench_lines.py --exact $(TERABIT_LINES_CASES)/reference $(TERABIT_LINES_CASES)/added \
	    > $$report 2>&1; then \
	  echo "FAIL  the exact comparison passed a log with an added line"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $$report)" != 1 ] \
	     || ! grep -q '^FAIL  sim/test=epochs,seed=8.log: result line 5 of 13 is added' $$report; then \
	  cat $$report; echo "FAIL  the exact comparison did not fail on the added line alone"; exit 1; \
	else echo "pass  the exact comparison fails on an added line: $$(grep -A 1 '^FAIL' $$report | tr -s ' ' | tr '\n' ' ')"; fi
	@report=$(TERABIT_CASES_DIR)/changed.txt; \
	if $(PYTHON) scripts/compare_bench_lines.py --exact $(TERABIT_LINES_CASES)/reference $(TERABIT_LINES_CASES)/changed \
	    > $$report 2>&1; then \
	  echo "FAIL  the exact comparison passed logs that lost, changed or added lines"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $$report)" != 3 ] \
	     || ! grep -q '^FAIL  verilator/test=epochs,seed=8.log: .* is added' $$report; then \
	  cat $$report; echo "FAIL  the exact comparison did not fail on all three changed logs"; exit 1; \
	else echo "pass  the exact comparison fails on the changed logs: $$(tail -n 1 $$report)"; fi

# Folders as the benches leave them, made of the case logs: two runs listed where the Verilator folder holds
# one log, and the epochs run alone with and without the added line
	@for name in reference added; do \
	  cp -r $(TERABIT_LINES_CASES)/$$name $(TERABIT_CASES_DIR)/$$name; \
	  printf '%s\n' '+test=epochs +seed=8' '+test=workload +seed=1' > $(TERABIT_CASES_DIR)/$$name/runs.txt; \
	  mkdir -p $(TERABIT_CASES_DIR)/epochs_$$name/verilator $(TERABIT_CASES_DIR)/epochs_$$name/sim; \
	  for simulator in $(TERABIT_SIMULATORS); do \
	    cp $(TERABIT_LINES_CASES)/$$name/$$simulator/test=epochs,seed=8.log $(TERABIT_CASES_DIR)/epochs_$$name/$$simulator/; \
	  done; \
	  echo '+test=epochs +seed=8' > $(TERABIT_CASES_DIR)/epochs_$$name/runs.txt; \
	done
	@$(MAKE) --no-print-directory terabit-bench-compare TERABIT_BENCH=$(TERABIT_CASES_DIR)/epochs_reference \
	  TERABIT_REFERENCE=$(TERABIT_CASES_DIR)/epochs_reference TERABIT_LINES=$(TERABIT_CASES_DIR)/compare_same \
	  > $(TERABIT_CASES_DIR)/compare_same.txt 2>&1 || { \
	  cat $(TERABIT_CASES_DIR)/compare_same.txt; echo "FAIL  the comparison target failed a folder against itself"; exit 1; }
	@echo "pass  the comparison target passes a folder against itself"
	$(call terabit_compare_fails,missing,$(TERABIT_CASES_DIR)/none,$(TERABIT_CASES_DIR)/epochs_reference,\
	  runs.txt is missing)
	$(call terabit_compare_fails,short,$(TERABIT_CASES_DIR)/reference,$(TERABIT_CASES_DIR)/reference,\
	  verilator/test=workload.*is missing)
	$(call terabit_compare_fails,added,$(TERABIT_CASES_DIR)/epochs_added,$(TERABIT_CASES_DIR)/epochs_reference,\
	  result line 5 of 13 is added)
	@cp -r $(TERABIT_LINES_CASES)/changed $(TERABIT_CASES_DIR)/failed_run && \
	  sed -i 's/^BENCH PASS.*/BENCH FAIL: 1 errors/' $(TERABIT_CASES_DIR)/failed_run/sim/test=epochs,seed=8.log
	@log=$(TERABIT_CASES_DIR)/verdicts_unlisted.txt; \
	if $(MAKE) --no-print-directory terabit-bench-verdicts TERABIT_BENCH=$(TERABIT_CASES_DIR)/failed_run \
	     TERABIT_REFERENCE=$(TERABIT_CASES_DIR)/failed_run TERABIT_LISTED_MISSES= \
	     TERABIT_LINES=$(TERABIT_CASES_DIR)/verdicts_unlisted > $$log 2>&1; then \
	  echo "FAIL  the verdicts passed a failed run that is no listed miss"; exit 1; \
	else echo "pass  the verdicts fail on an unlisted failed run: $$(grep -m 1 '^FAIL' $$log)"; fi
	@log=$(TERABIT_CASES_DIR)/verdicts_passed.txt; \
	if $(MAKE) --no-print-directory terabit-bench-verdicts TERABIT_BENCH=$(TERABIT_LINES_CASES)/reference \
	     TERABIT_REFERENCE=$(TERABIT_LINES_CASES)/reference TERABIT_LISTED_MISSES=sim/test=epochs,seed=8 \
	     TERABIT_LINES=$(TERABIT_CASES_DIR)/verdicts_passed > $$log 2>&1; then \
	  echo "FAIL  the verdicts passed a listed miss that passed"; exit 1; \
	else echo "pass  the verdicts fail on a listed miss that passed: $$(grep -m 1 '^FAIL' $$log)"; fi
