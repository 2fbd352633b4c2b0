# Testbench runs of the CRQ block in the four-state simulator and in Verilator

ifndef SIM
include tools/tools.mk
endif

PYTHON     ?= python3
TB_BUILD   ?= $(or $(BUILD),build)/bench
TB_THREADS ?= 4
TB_PERIOD  ?= 1.111
TB_LIMIT_S ?= 300

# Files and runs as design.json lists them, so that these runs are the ones sign-off makes. A
# derivative with a testbench configuration of its own names it in TB_DESIGN.
TB_DESIGN ?= design.json
tb_json  = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(TB_DESIGN)")); print(" ".join($(1)))')
TB_RTL   := $(call tb_json,d["files"])
TB_FILES := $(call tb_json,d["bench"]["files"])
TB_TOP   := $(call tb_json,[d["bench"]["top"]])

# Register file models; a derivative with a second size of register file names both
TB_MACRO_MODELS ?= macros/fakeregfile_128x64.sv

# Checks on nets inside the design. Sign-off's bench may not reach into the design, so only the
# builds here add them, and the runs that need them are listed here rather than in design.json
# (several runs are separated by semicolons). The probes name every state bank, so a design with
# fewer banks than 16 adds +define+CRQ_STATE_BANKS=N, and its runs give the queue count in +queues.
TB_PROBE_FILES ?= tb/crq_probes.sv
TB_DEFINES     ?= +define+CRQ_PROBES
TB_OWN_RUNS    ?= +test=starve +seed=12

# Kit cells that the RTL instantiates, from the kit's own models
TB_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_CELLS    ?= $(wildcard $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_*.v $(TB_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_*.v \
                          $(TB_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_*.v $(TB_CELL_DIR)/asap7sc7p5t_AO_RVT_*.v)

# Unknown bits start as random values, as in sign-off's runs. An elaboration-time $fatal or $error, such as
# the 12K derivative's check of its queue count, stops the build although other warnings do not.
TB_VERILATOR_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Werror-USERFATAL -Werror-USERERROR \
                      -Wno-lint -Wno-style -Wno-ZERODLY \
                      --x-initial unique --x-assign unique -j $(TB_THREADS) --output-split-cfuncs 1000 \
                      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: bench bench-verilator bench-sim bench-model bench-selftest bench-b0 bench-b0-sim bench-b0-selftest bench-probes

bench: bench-model bench-verilator bench-sim

$(TB_BUILD)/runs.txt: $(TB_DESIGN) tb/bench.mk
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TB_DESIGN)"))["bench"]["plusargs"] \
	  + [run.strip() for run in "$(TB_OWN_RUNS)".split(";") if run.strip()]))' > $@

# Rewritten only when its text changes, so that an edit here does not rebuild the bench
$(TB_BUILD)/files.f: $(TB_DESIGN) $(TB_CELLS) tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_DEFINES) $(TB_CELLS) $(TB_MACRO_MODELS) $(TB_RTL) $(TB_FILES) $(TB_PROBE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# One binary serves every run
$(TB_BUILD)/verilator/V$(TB_TOP): $(TB_BUILD)/files.f $(TB_RTL) $(TB_FILES) $(TB_PROBE_FILES) $(TB_MACRO_MODELS)
	@mkdir -p $(@D)
	@echo "Building the bench in Verilator, log in $(@D)/build.log"
	@verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(@D) -f $< > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# A run passes when its last line of its own, past the simulator's closing report, is BENCH PASS.
# $(1) names the simulator, $(2) is the command that takes the run's plusargs and $(3) the build folder.
define tb_runs
	@passed=0; failed=0; mkdir -p $(3)/$(1); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(3)/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(TB_LIMIT_S) $(2) $$args +period_ns=$(TB_PERIOD) < /dev/null > $$log 2>&1; \
	  seconds=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  last=$$(grep -v '^- \|^\[[0-9]*\] %Fatal\|^%Error: .*Verilog \$$stop\|^Aborting' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error\|^ERROR' $$log; then \
	    passed=$$((passed + 1)); printf 'pass  %-40s %4d.%d s  %s\n' "$$name" $$((seconds / 10)) $$((seconds % 10)) "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL  %-40s %4d.%d s  %s\n' "$$name" $$((seconds / 10)) $$((seconds % 10)) "$$log"; \
	    grep -m 5 '^ERROR\|BENCH FAIL' $$log | sed 's/^/      /'; \
	  fi; \
	done < $(3)/runs.txt; \
	echo "$(1): $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

bench-verilator: $(TB_BUILD)/verilator/V$(TB_TOP) $(TB_BUILD)/runs.txt
	$(call tb_runs,verilator,$< +verilator+seed+1 +verilator+rand+reset+2,$(TB_BUILD))

# The four-state simulator compiles and runs at once, from unknown values. Its own options, such as
# a thread count, come in TB_SIM_FLAGS.
TB_SIM_FLAGS ?=

bench-sim: $(TB_BUILD)/files.f $(TB_BUILD)/runs.txt
	$(call tb_runs,sim,$(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps -f $(TB_BUILD)/files.f,$(TB_BUILD))

# The model against the examples of the interface document, alone, before any RTL
TB_MODEL_CASES ?= tests/cases/model_examples.txt

bench-model:
	@mkdir -p $(TB_BUILD)/model
	@$(SIM) $(TB_SIM_FLAGS) --top-module crq_model_check --timescale 1ns/1ps model/crq_model_pkg.sv model/crq_model_check.sv \
	  +cases=$(TB_MODEL_CASES) > $(TB_BUILD)/model/check.log 2>&1; status=$$?; \
	  tail -n 3 $(TB_BUILD)/model/check.log; \
	  test $$status -eq 0 && grep -qx 'MODEL PASS' $(TB_BUILD)/model/check.log

# Each case patches one RTL file of the list in $(2)/files.f, and its first line names the file, the run and
# the message that the failing run must print.
define tb_cases
	@for case in $(1); do \
	  name=$$(basename $$case .sed); dir=$(2)/selftest/$$name; mkdir -p $$dir; \
	  target=$$(sed -n '1s/^# \([^:]*\): .*/\1/p' $$case | sed 's|^build/b0/source/|$(or $(B0_SOURCE),build/b0/source)/|'); \
	  if [ -n "$$target" ] && ! grep -qxF "$$target" $(2)/files.f; then \
	    target=$$(grep "/$${target#build/}$$" $(2)/files.f | head -n 1); fi; \
	  args=$$(sed -n '1s/^# [^:]*: \(.*\) must fail with .*/\1/p' $$case); \
	  expect=$$(sed -n '1s/.* must fail with "\(.*\)"$$/\1/p' $$case); \
	  patched=$$dir/$$(basename $$target); \
	  sed -f $$case $$target > $$patched; \
	  if [ -z "$$target" ] || [ -z "$$args" ] || [ -z "$$expect" ] || cmp -s $$patched $$target; then \
	    echo "FAIL  $$case does not apply to $$target"; exit 1; fi; \
	  sed "s#^$$target\$$#$$patched#" $(2)/files.f > $$dir/files.f; \
	  if cmp -s $$dir/files.f $(2)/files.f; then echo "FAIL  $$target is not in $(2)/files.f"; exit 1; fi; \
	  $(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps -f $$dir/files.f $$args \
	    +period_ns=$(TB_PERIOD) > $$dir/run.log 2>&1; \
	  if grep -q 'BENCH FAIL' $$dir/run.log && grep -q "$$expect" $$dir/run.log; then \
	    echo "pass  the bench fails on $$name: $$expect"; \
	  else echo "FAIL  the bench did not fail on $$name as expected, see $$dir/run.log"; exit 1; fi; \
	done
endef

# Each check must fail on a bad input: wrong model examples, a design that cuts a cell, and the
# bench cases.
TB_CASES ?= $(wildcard tests/cases/bench/*.sed)

bench-selftest: $(TB_BUILD)/runs.txt $(TB_BUILD)/files.f
	@mkdir -p $(TB_BUILD)/selftest
	@if $(MAKE) -f tb/bench.mk --no-print-directory bench-model TB_MODEL_CASES=tests/cases/model_examples_bad.txt \
	    > $(TB_BUILD)/selftest/model.log 2>&1; then \
	  echo "FAIL  the model check passed on wrong examples"; exit 1; \
	else echo "pass  the model check fails on wrong examples"; fi
	@$(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps tests/cases/crq_cut_cell.sv $(TB_FILES) \
	  +test=workload +seed=1 +period_ns=$(TB_PERIOD) > $(TB_BUILD)/selftest/cut_cell.log 2>&1; \
	if grep -q 'BENCH FAIL' $(TB_BUILD)/selftest/cut_cell.log \
	   && grep -q 'cell stopped after beat' $(TB_BUILD)/selftest/cut_cell.log; then \
	  echo "pass  the bench fails on a design that cuts a cell"; \
	else echo "FAIL  the bench passed a design that cuts a cell"; exit 1; fi
	$(call tb_cases,$(TB_CASES),$(TB_BUILD))

# Revision B0: the patched RTL and the runs of design_b0.json, which add +revision=B0 to every run.
# The runs left out of design_b0.json for its limit of twelve come back here.
TB_B0_JSON     ?= design_b0.json
TB_B0_BUILD    ?= $(TB_BUILD)/b0
tb_b0_json      = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(TB_B0_JSON)")); print(" ".join($(1)))')
TB_B0_RTL      := $(call tb_b0_json,d["files"])
TB_B0_FILES    := $(call tb_b0_json,d["bench"]["files"])
TB_B0_OWN_RUNS ?= +test=starve +seed=12 +revision=B0; +test=replay +seed=7 +revision=B0; \
                  +test=random +seed=11 +revision=B0
TB_B0_CASES    ?= $(wildcard tests/cases/bench/b0/*.sed)

# The patched RTL comes from the top-level target b0-rtl. design_b0.json names it under build/, so the
# list follows BUILD when the top Makefile sets it.
ifdef B0_SOURCE
TB_B0_RTL := $(patsubst build/b0/source/%,$(B0_SOURCE)/%,$(TB_B0_RTL))

# Only B0's own copy waits for b0-rtl. The 12K derivative names its own RTL here, which b0-rtl would patch
# again and fail on in a clean build folder.
$(filter $(B0_SOURCE)/%,$(TB_B0_RTL)): $(B0_SOURCE)/applied.txt
endif

tb_b0_rtl_check = @for file in $(TB_B0_RTL); do \
	  test -f $$file || { echo "FAIL  $$file is missing, make b0-rtl writes the B0 RTL"; exit 1; }; done

$(TB_B0_BUILD)/runs.txt: $(TB_B0_JSON) tb/bench.mk
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(TB_B0_JSON)"))["bench"]["plusargs"] \
	  + [run.strip() for run in "$(TB_B0_OWN_RUNS)".split(";") if run.strip()]))' > $@

$(TB_B0_BUILD)/files.f: $(TB_B0_JSON) $(TB_CELLS) tb/bench.mk
	$(tb_b0_rtl_check)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_DEFINES) $(TB_CELLS) $(TB_MACRO_MODELS) $(TB_B0_RTL) $(TB_B0_FILES) $(TB_PROBE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TB_B0_BUILD)/verilator/V$(TB_TOP): $(TB_B0_BUILD)/files.f $(TB_B0_RTL) $(TB_B0_FILES) $(TB_PROBE_FILES) $(TB_MACRO_MODELS)
	@mkdir -p $(@D)
	@echo "Building the B0 bench in Verilator, log in $(@D)/build.log"
	@verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(@D) -f $< > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

bench-b0: $(TB_B0_BUILD)/verilator/V$(TB_TOP) $(TB_B0_BUILD)/runs.txt
	$(call tb_runs,verilator,$< +verilator+seed+1 +verilator+rand+reset+2,$(TB_B0_BUILD))

bench-b0-sim: $(TB_B0_BUILD)/files.f $(TB_B0_BUILD)/runs.txt
	$(call tb_runs,sim,$(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps -f $(TB_B0_BUILD)/files.f,$(TB_B0_BUILD))

# The B0 runs must fail on the A0 RTL too, with the message given here
TB_B0_ON_A0 ?= +test=b0_run +seed=21 +revision=B0|in a row from levels 1 to 3; \
               +test=b0_overdue +seed=22 +revision=B0|STATUS.overdue

bench-b0-selftest: $(TB_B0_BUILD)/files.f $(TB_BUILD)/files.f
	@mkdir -p $(TB_B0_BUILD)/selftest/a0
	@echo "$(TB_B0_ON_A0)" | tr ';' '\n' | while IFS='|' read -r args expect; do \
	  args=$$(echo $$args); test -n "$$args" || continue; \
	  log=$(TB_B0_BUILD)/selftest/a0/$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g').log; \
	  $(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps -f $(TB_BUILD)/files.f $$args \
	    +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log && grep -q "$$expect" $$log; then \
	    echo "pass  $$args fails on the A0 RTL: $$expect"; \
	  else echo "FAIL  $$args did not fail on the A0 RTL as expected, see $$log"; exit 1; fi; \
	done
	$(call tb_cases,$(TB_B0_CASES),$(TB_B0_BUILD))

# The runs whose checks only the probes make, for CI: starve and stalls in A0, and in B0 the level 0
# runs of b0_run, the aimed STATUS accesses of b0_overdue and the runs that design_b0.json leaves out.
# The state writes are checked in each of them, but in A0 only stalls sends updates that keep their
# level. They run in the four-state simulator, which compiles and runs each in seconds, where a
# Verilator build of the bench takes minutes.
TB_PROBE_BUILD   ?= $(TB_BUILD)/probes
TB_A0_PROBE_RUNS ?= $(TB_OWN_RUNS); +test=stalls +seed=3
TB_B0_PROBE_RUNS ?= +test=b0_run +seed=21 +revision=B0; +test=b0_overdue +seed=22 +revision=B0; $(TB_B0_OWN_RUNS)

tb_run_list = @mkdir -p $(2) && echo "$(1)" | tr ';' '\n' | sed -e 's/^ *//' -e 's/ *$$//' -e '/^$$/d' > $(2)/runs.txt; \
	test -s $(2)/runs.txt || { echo "FAIL  no runs listed in $(2)/runs.txt"; exit 1; }

# A run whose log lacks a probe's note was built without the probes
tb_probe_notes = @for log in $(1)/sim/*.log; do \
	  for note in $(2); do \
	    grep -q "$$note" $$log || { echo "FAIL  no note \"$$note\" in $$log, so the build has no probes"; exit 1; }; \
	  done; done

bench-probes: b0-rtl $(TB_BUILD)/files.f $(TB_B0_BUILD)/files.f
	@rm -rf $(TB_PROBE_BUILD)
	$(call tb_run_list,$(TB_A0_PROBE_RUNS),$(TB_PROBE_BUILD)/a0)
	$(call tb_run_list,$(TB_B0_PROBE_RUNS),$(TB_PROBE_BUILD)/b0)
	$(call tb_runs,sim,$(SIM) $(SIM_RTL_OPTIONS) --top-module $(TB_TOP) -f $(TB_BUILD)/files.f,$(TB_PROBE_BUILD)/a0)
	$(call tb_probe_notes,$(TB_PROBE_BUILD)/a0,'state writes of updates checked')
	$(call tb_runs,sim,$(SIM) $(SIM_RTL_OPTIONS) --top-module $(TB_TOP) -f $(TB_B0_BUILD)/files.f,$(TB_PROBE_BUILD)/b0)
	$(call tb_probe_notes,$(TB_PROBE_BUILD)/b0,'state writes of updates checked' 'level 0 runs: at most')

# Revision C0's FORCED_COUNT and OVERDUE_COUNT, counted exactly by tb/crq_counter_probes.sv beside the probes,
# in both simulators. It needs C0's RTL and configuration, which make c0-counter-probes gives. The runs are those
# whose forced entries, overdue finds, counter reads and core resets move the two counts.
TB_COUNTER_PROBE_BUILD ?= $(TB_BUILD)/counter_probes
TB_COUNTER_PROBE_FILES ?= $(TB_PROBE_FILES) tb/crq_counter_probes.sv
TB_COUNTER_PROBE_RUNS  ?= +test=b0_run +seed=21 +revision=C0; +test=b0_overdue +seed=22 +revision=C0; \
                          +test=core_reset +seed=6 +revision=C0; +test=workload +seed=1 +revision=C0; \
                          +test=random +seed=10 +revision=C0; +test=ring +seed=4 +revision=C0
TB_COUNTER_PROBE_CASES ?= $(sort $(wildcard tests/cases/bench/c0_probes/*.sed))

.PHONY: bench-counter-probes bench-counter-probes-cases

$(TB_COUNTER_PROBE_BUILD)/files.f: $(TB_DESIGN) $(TB_CELLS) tb/bench.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_DEFINES) $(TB_CELLS) $(TB_MACRO_MODELS) $(TB_RTL) $(TB_FILES) $(TB_COUNTER_PROBE_FILES) > $@.new
	@grep -q '/crq_level_counters\.sv$$' $@.new \
	  || { rm -f $@.new; echo "FAIL  $(TB_DESIGN) has no level counters, make c0-counter-probes runs these checks on C0"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TB_COUNTER_PROBE_BUILD)/verilator/V$(TB_TOP): $(TB_COUNTER_PROBE_BUILD)/files.f $(TB_RTL) $(TB_FILES) \
                                               $(TB_COUNTER_PROBE_FILES) $(TB_MACRO_MODELS)
	@mkdir -p $(@D)
	@echo "Building the bench with the counter probes in Verilator, log in $(@D)/build.log"
	@verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $(@D) -f $< > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Every log must carry the probes' closing note, and the runs of each simulator together must have counted
# forced entries and overdue finds, or the check compared counts that never moved.
tb_counter_probe_notes = @for log in $(1)/test=*.log; do \
	  grep -q '^NOTE .*counter probes: ' $$log \
	    || { echo "FAIL  no counter probes' note in $$log, so the build has no counter probes"; exit 1; }; \
	done; \
	grep -h '^NOTE .*counter probes: ' $(1)/test=*.log | awk '{ for (i = 1; i < NF; i++) { \
	    if ($$(i + 1) == "forced") forced += $$i; if ($$(i + 1) == "overdue") overdue += $$i } } \
	  END { printf "$(notdir $(1)): %d forced entries and %d overdue finds counted exactly\n", forced, overdue; \
	        if (forced == 0 || overdue == 0) { print "FAIL  the runs counted no forced entry or no overdue find"; exit 1 } }'

bench-counter-probes: $(TB_COUNTER_PROBE_BUILD)/verilator/V$(TB_TOP) $(TB_COUNTER_PROBE_BUILD)/files.f
	@rm -f $(TB_COUNTER_PROBE_BUILD)/sim/test=*.log $(TB_COUNTER_PROBE_BUILD)/verilator/test=*.log
	$(call tb_run_list,$(TB_COUNTER_PROBE_RUNS),$(TB_COUNTER_PROBE_BUILD))
	$(call tb_runs,sim,$(SIM) $(SIM_RTL_OPTIONS) --top-module $(TB_TOP) -f $(TB_COUNTER_PROBE_BUILD)/files.f,$(TB_COUNTER_PROBE_BUILD))
	$(call tb_counter_probe_notes,$(TB_COUNTER_PROBE_BUILD)/sim)
	$(call tb_runs,verilator,$< +verilator+seed+1 +verilator+rand+reset+2,$(TB_COUNTER_PROBE_BUILD))
	$(call tb_counter_probe_notes,$(TB_COUNTER_PROBE_BUILD)/verilator)

# Each case of tests/cases/bench/c0_probes/ edits one file of a copy of C0's RTL so that only the exact counts
# can tell, and its run in the four-state simulator must fail with the probes' message
bench-counter-probes-cases: $(TB_COUNTER_PROBE_BUILD)/files.f
	@test -n "$(TB_COUNTER_PROBE_CASES)" || { echo "FAIL  no case in tests/cases/bench/c0_probes"; exit 1; }
	$(call tb_cases,$(TB_COUNTER_PROBE_CASES),$(TB_COUNTER_PROBE_BUILD))

# Bad cases of the 12K derivative, as make 12k-bench-derivative-selftest. Each case in tests/cases/bench/12k/
# patches one file of the derivative's RTL and names a run at 12,288 queues, with the probes. Then the queue
# count case sets the parameter to a value the RTL refuses, which must stop the bench's build in Verilator and
# in the four-state simulator alike.
TB_DERIVATIVE_CASES ?= $(wildcard tests/cases/bench/12k/*.sed)
TB_QUEUES_CASE      ?= tests/cases/queues_14336.sed

.PHONY: bench-derivative-selftest bench-lines bench-lines-cases

bench-derivative-selftest: $(TB_BUILD)/files.f
	$(call tb_cases,$(TB_DERIVATIVE_CASES),$(TB_BUILD))
	@dir=$(TB_BUILD)/selftest/queues; rm -rf $$dir; mkdir -p $$dir; \
	top=$$(grep '/crq\.sv$$' $(TB_BUILD)/files.f | head -n 1); \
	expect=$$(sed -n '1s/.* must fail with "\(.*\)"$$/\1/p' $(TB_QUEUES_CASE)); \
	sed -f $(TB_QUEUES_CASE) $$top > $$dir/crq.sv; \
	if [ -z "$$top" ] || [ -z "$$expect" ] || cmp -s $$dir/crq.sv $$top; then \
	  echo "FAIL  $(TB_QUEUES_CASE) does not apply to $$top"; exit 1; fi; \
	sed "s#^$$top\$$#$$dir/crq.sv#" $(TB_BUILD)/files.f > $$dir/files.f; \
	verilator $(TB_VERILATOR_FLAGS) --top-module $(TB_TOP) -Mdir $$dir/verilator -f $$dir/files.f > $$dir/verilator.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$$expect" $$dir/verilator.log; then \
	  echo "pass  the Verilator build stops at the queue count: $$expect"; \
	else echo "FAIL  the Verilator build did not stop as expected (exit $$status), see $$dir/verilator.log"; exit 1; fi; \
	$(SIM) $(TB_SIM_FLAGS) --top-module $(TB_TOP) --timescale 1ns/1ps -f $$dir/files.f +test=workload +seed=1 \
	  +period_ns=$(TB_PERIOD) > $$dir/sim.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q "$$expect" $$dir/sim.log && ! grep -q 'BENCH PASS' $$dir/sim.log; then \
	  echo "pass  the four-state simulator stops at the queue count: $$expect"; \
	else echo "FAIL  the four-state simulator did not stop as expected (exit $$status), see $$dir/sim.log"; exit 1; fi

# Result lines of the runs against those of a reference build folder, such as a release's clone, where only
# added lines may differ
BENCH_REFERENCE ?=

bench-lines:
	@test -d "$(BENCH_REFERENCE)" || { echo "FAIL  BENCH_REFERENCE names no folder of reference logs"; exit 1; }
	$(PYTHON) scripts/compare_bench_lines.py $(BENCH_REFERENCE) $(TB_BUILD)

# The comparison must fail on logs that lost or changed a line
bench-lines-cases:
	@mkdir -p $(TB_BUILD)/selftest
	@if $(PYTHON) scripts/compare_bench_lines.py tests/cases/bench_lines/reference tests/cases/bench_lines/changed \
	    > $(TB_BUILD)/selftest/bench_lines.log 2>&1; then \
	  echo "FAIL  the line comparison passed logs that lost a line"; exit 1; \
	elif grep -q 'is missing' $(TB_BUILD)/selftest/bench_lines.log; then \
	  echo "pass  the line comparison fails on logs that lost a line: $$(grep -c '^FAIL' $(TB_BUILD)/selftest/bench_lines.log) failed"; \
	else echo "FAIL  the line comparison failed without naming a missing line, see $(TB_BUILD)/selftest/bench_lines.log"; exit 1; fi
