# CRQ block build

BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3
SIGNOFF ?= signoff

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
MACRO_MASTERS ?= fakeregfile_128x64
MACRO_MODELS  ?= $(foreach macro,$(MACRO_MASTERS),macros/$(macro).sv)

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: all early function function-bench ci signoff own-checks clean

all: gds b0-gds b1-gds compact-gds fast-gds 12k-gds c0-gds terabit-gds
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory b0-views
	@$(MAKE) --no-print-directory b1-views
	@$(MAKE) --no-print-directory compact-views
	@$(MAKE) --no-print-directory fast-views
	@$(MAKE) --no-print-directory 12k-views
	@$(MAKE) --no-print-directory c0-views
	@$(MAKE) --no-print-directory terabit-views

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/cell_port.mk
include flow/b0.mk
include flow/b1.mk
include flow/compact.mk
include flow/fast.mk
include flow/12k.mk
include flow/c0.mk
include flow/terabit.mk
include tb/bench.mk

# Sign-off
# Each partial run gets its own folder, since a run empties the folder it writes.
function:
	$(SIGNOFF) run signoff/crq.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

SIGNOFF_CONFIG ?= signoff/crq.toml

# The testbench alone, as sign-off runs it, for a derivative's lane of CI
function-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/function_bench

early: $(PNR_DIR)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/placed.def --out $(BUILD)/signoff/early

# Our own checks of the routed block
OWN_CHECKS = check-floorplan check-floorplan-cases check-final slvt-share slvt-share-cases feed-check feed-check-cases \
             scan-shift scan-shift-cases x-reset x-reset-cases

own-checks: $(OWN_CHECKS)

# SIGNOFF_FLAGS=--release applies the release bars to every run. Each design gets its run even when
# an earlier one fails, and the target fails if any did.
SIGNOFF_FLAGS ?=
SIGNOFF_DESIGNS = crq crq_b0 crq_b1 crq_compact crq_fast crq_12k crq_c0 crq_terabit

signoff: gds own-checks b0-synth b0-gds b0-checks b1-synth b1-gds b1-checks compact-gds compact-own-checks fast-gds fast-own-checks \
         12k-gds 12k-own-checks c0-synth c0-gds c0-checks c0-sink-latency-case c0-equiv c0-equiv-case c0-counter-probes \
         c0-counter-probes-cases terabit-gds terabit-own-checks terabit-equiv terabit-bench-lines-cases terabit-bench-lines \
         released-check released-check-cases
	@failed=""; \
	for design in $(SIGNOFF_DESIGNS); do \
	  echo "$(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_FLAGS)"; \
	  $(SIGNOFF) run signoff/$$design.toml $(SIGNOFF_FLAGS) || failed="$$failed $$design"; \
	done; \
	test -z "$$failed" || { echo "sign-off failed:$$failed"; exit 1; }

# The released designs against release 1.5, by checksum of each synthesized netlist and routed DEF
RELEASED_SUMS ?= runs/release-1.5.sha256

.PHONY: released-check released-check-cases

released-check: synth b0-synth b1-synth compact-synth fast-synth 12k-synth c0-synth gds b0-gds b1-gds compact-gds \
                fast-gds 12k-gds c0-gds
	@grep -v '^#' $(RELEASED_SUMS) | sed 's|  build/|  $(BUILD)/|' | sha256sum --check --strict -

# A sum with one digit changed must fail
released-check-cases: released-check
	@mkdir -p $(BUILD)/checks
	@awk 'NR == 3 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' $(RELEASED_SUMS) \
	  > $(BUILD)/checks/released_bad.sha256
	@if cmp -s $(RELEASED_SUMS) $(BUILD)/checks/released_bad.sha256; then echo "released-check-cases: changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory released-check RELEASED_SUMS=$(BUILD)/checks/released_bad.sha256 \
	     > $(BUILD)/checks/released_bad.log 2>&1; then \
	  echo "a changed sum passed, but must fail"; exit 1; \
	else echo "a changed sum fails as it must: $$(grep FAILED $(BUILD)/checks/released_bad.log | head -n 1)"; fi

# The test command of CI: the bench, the core reset test at the cell port on B1's RTL and its bad case on A0's,
# the flow through placement and its checks, for A0, the compact derivative, the 1.0 GHz speed grade, the
# 12K derivative and the terabit grade, with the 12K derivative's testbench, and C0's testbench and its bad
# cases on its RTL. The other
# designs' steps write only into their own build
# folders, so they run beside A0's, and their logs follow A0's.
CI_STEPS         ?= function bench-probes b1-cell-port-reset cell-port-reset-cases place equiv early check-floorplan \
                    check-floorplan-cases
CI_COMPACT_STEPS ?= compact-place compact-early compact-check-floorplan compact-check-floorplan-edits
CI_FAST_STEPS    ?= fast-place fast-early fast-check-floorplan fast-check-pins-placed fast-check-pins-cases
CI_12K_STEPS     ?= 12k-place 12k-early 12k-check-floorplan 12k-check-floorplan-edits 12k-function-bench
CI_C0_STEPS      ?= c0-function-bench c0-bench-cases
CI_TERABIT_STEPS ?= terabit-place terabit-early terabit-check-floorplan terabit-check-pins-placed

ci_steps = for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "== passed $$step"; else echo "== failed $$step"; fi; \
	done

ci:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/ci_compact.log $(BUILD)/ci_fast.log $(BUILD)/ci_12k.log $(BUILD)/ci_c0.log $(BUILD)/ci_terabit.log
	@( $(call ci_steps,$(CI_COMPACT_STEPS)) ) > $(BUILD)/ci_compact.log 2>&1 & compact=$$!; \
	( $(call ci_steps,$(CI_FAST_STEPS)) ) > $(BUILD)/ci_fast.log 2>&1 & fast=$$!; \
	( $(call ci_steps,$(CI_12K_STEPS)) ) > $(BUILD)/ci_12k.log 2>&1 & twelve=$$!; \
	( $(call ci_steps,$(CI_C0_STEPS)) ) > $(BUILD)/ci_c0.log 2>&1 & counters=$$!; \
	( $(call ci_steps,$(CI_TERABIT_STEPS)) ) > $(BUILD)/ci_terabit.log 2>&1 & terabit=$$!; \
	( $(call ci_steps,$(CI_STEPS)) ) | tee $(BUILD)/ci_a0.log; \
	wait $$compact $$fast $$twelve $$counters $$terabit; \
	cat $(BUILD)/ci_compact.log $(BUILD)/ci_fast.log $(BUILD)/ci_12k.log $(BUILD)/ci_c0.log $(BUILD)/ci_terabit.log; \
	logs="$(BUILD)/ci_a0.log $(BUILD)/ci_compact.log $(BUILD)/ci_fast.log $(BUILD)/ci_12k.log $(BUILD)/ci_c0.log \
	      $(BUILD)/ci_terabit.log"; \
	passed=$$(cat $$logs | grep -c '^== passed '); \
	failures=$$(cat $$logs | sed -n 's/^== failed //p' | tr '\n' ' '); \
	failed=$$(echo $$failures | wc -w); \
	steps=$$(echo $(CI_STEPS) $(CI_COMPACT_STEPS) $(CI_FAST_STEPS) $(CI_12K_STEPS) $(CI_C0_STEPS) $(CI_TERABIT_STEPS) | wc -w); \
	test -z "$$failures" || echo "failed: $$failures"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$steps

clean:
	rm -rf $(BUILD)/*
