# Scan shift and unknown values after reset, in simulation

ifndef SIM
include tools/tools.mk
endif

BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3

CHECK_NETLIST  ?= $(BUILD)/pnr/final.v
SCAN_NETLIST   ?= $(CHECK_NETLIST)
XRESET_NETLIST ?= $(CHECK_NETLIST)
CHECK_DIR      ?= $(BUILD)/checks
CHECK_LIMIT_S  ?= 300
SCAN_CHAINS    ?= clk:8 ring_clk:1
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
CELL_MODELS    ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS   ?= macros/fakeregfile_128x64.sv

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
             $(addprefix --macro ,$(MACRO_MODELS)) --bench scripts/scan_shift_tb.sv \
             --sim '$(SIM) $(SIM_NETLIST_OPTIONS)' --limit $(CHECK_LIMIT_S)
X_AFTER_RESET = $(PYTHON) scripts/x_after_reset.py --cells $(CELL_MODELS) $(addprefix --macro ,$(MACRO_MODELS)) \
                --bench scripts/x_after_reset_tb.sv --limit $(CHECK_LIMIT_S)
X_NETLIST = $(X_AFTER_RESET) --sim '$(SIM) $(SIM_NETLIST_OPTIONS)'
X_RTL     = $(X_AFTER_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)'

.PHONY: scan-shift scan-shift-cases x-reset x-reset-rtl x-reset-cases

scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) --work $(CHECK_DIR)/scan $(SCAN_NETLIST)

x-reset: $(XRESET_NETLIST) x-reset-rtl
	$(X_NETLIST) --work $(CHECK_DIR)/xreset --netlist $(XRESET_NETLIST)

x-reset-rtl:
	$(X_RTL) --work $(CHECK_DIR)/xreset_rtl --rtl $(RTL_FILES)

# Bad cases
# Each sed script makes a faulty copy of a design file, and the check must fail on it. A script
# that changes nothing fails the target too, since it would test nothing.
define expect_failure
	@if cmp -s $(2) $(3); then echo "$(1): changed nothing"; exit 1; fi
	@$(4) > $(3).log 2>&1; status=$$?; \
	grep -E '^ *fault|^ERROR|FAIL' $(3).log | head -n 12; \
	if [ $$status -eq 0 ]; then echo "$(1): passed, but must fail"; exit 1; fi; \
	echo "$(1): failed as it must (exit $$status)"
endef

scan-shift-cases: $(SCAN_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/scan/*.sed; do \
	  test -f $$case || { echo "no bad cases in tests/cases/scan"; exit 1; }; \
	  name=$$(basename $$case .sed); copy=$(CHECK_DIR)/cases/$$name.v; \
	  sed -f $$case $(SCAN_NETLIST) > $$copy; \
	  if cmp -s $(SCAN_NETLIST) $$copy; then echo "$$case: changed nothing"; exit 1; fi; \
	  $(SCAN_SHIFT) --work $(CHECK_DIR)/cases/scan_$$name $$copy > $$copy.log 2>&1; status=$$?; \
	  grep -E '^ *fault|FAIL' $$copy.log | head -n 12; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  echo "$$case: failed as it must (exit $$status)"; \
	done

XRESET_CASE_NETLIST = $(CHECK_DIR)/cases/cell_valid_netlist.v
XRESET_CASE_RTL     = $(CHECK_DIR)/cases/rtl/crq_cell_out.sv
XRESET_CELL_OUT     = $(filter %crq_cell_out.sv,$(RTL_FILES))

x-reset-cases: $(XRESET_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases/rtl
	sed -f tests/cases/xreset/cell_valid_netlist.sed $(XRESET_NETLIST) > $(XRESET_CASE_NETLIST)
	$(call expect_failure,tests/cases/xreset/cell_valid_netlist.sed,$(XRESET_NETLIST),$(XRESET_CASE_NETLIST),\
	  $(X_NETLIST) --work $(CHECK_DIR)/cases/xreset_netlist --netlist $(XRESET_CASE_NETLIST))
	sed -f tests/cases/xreset/cell_valid_rtl.sed $(XRESET_CELL_OUT) > $(XRESET_CASE_RTL)
	$(call expect_failure,tests/cases/xreset/cell_valid_rtl.sed,$(XRESET_CELL_OUT),$(XRESET_CASE_RTL),\
	  $(X_RTL) --work $(CHECK_DIR)/cases/xreset_rtl --rtl $(patsubst $(XRESET_CELL_OUT),$(XRESET_CASE_RTL),$(RTL_FILES)))

# Power feed
# The sign-off configuration's feed points must be the ones that the floorplan wrote.
FEED_POINTS ?= $(BUILD)/pnr/feed_points.tsv
FEED_CONFIG ?= signoff/crq_feed.toml

.PHONY: feed-check feed-check-cases

feed-check: $(FEED_POINTS)
	@mkdir -p $(CHECK_DIR)/feed
	$(PYTHON) scripts/feed_sources.py $(FEED_POINTS) -o $(CHECK_DIR)/feed/crq_feed.toml
	@if cmp -s $(CHECK_DIR)/feed/crq_feed.toml $(FEED_CONFIG); then echo "$(FEED_CONFIG) matches the floorplan"; \
	else diff $(FEED_CONFIG) $(CHECK_DIR)/feed/crq_feed.toml | head -n 10; \
	  echo "$(FEED_CONFIG) differs from the floorplan: run scripts/feed_sources.py and commit it"; exit 1; fi

feed-check-cases:
	@mkdir -p $(CHECK_DIR)/feed
	@if $(PYTHON) scripts/feed_sources.py tests/cases/feed/one_edge.tsv -o $(CHECK_DIR)/feed/one_edge.toml; then \
	  echo "tests/cases/feed/one_edge.tsv: passed, but must fail"; exit 1; \
	else echo "tests/cases/feed/one_edge.tsv: failed as it must"; fi
	@sed 's/6\.360/6.361/' $(FEED_CONFIG) > $(CHECK_DIR)/feed/moved.toml
	@if $(MAKE) --no-print-directory feed-check FEED_CONFIG=$(CHECK_DIR)/feed/moved.toml > $(CHECK_DIR)/feed/moved.log 2>&1; then \
	  echo "a moved feed point passed, but must fail"; exit 1; \
	else echo "a moved feed point fails as it must"; fi

# Pins against A0's
# A layout that drops into A0's slot must have A0's pins exactly. The list is written from A0's routed DEF
# by the same script (--write).
PINS_REFERENCE ?= tests/cases/pins/a0_pins.txt
PIN_CASES      ?= $(wildcard tests/cases/pins/*.sed)

.PHONY: check-pins check-pins-placed check-pins-cases cell-out-check cell-out-check-cases

check-pins: $(BUILD)/pnr/6_final.odb
	$(PYTHON) scripts/compare_pins.py $(BUILD)/pnr/final.def --against $(PINS_REFERENCE)

check-pins-placed: $(BUILD)/pnr/3_place.odb
	$(PYTHON) scripts/compare_pins.py $(BUILD)/pnr/placed.def --against $(PINS_REFERENCE)

# Each edit of the placed DEF must fail the comparison
check-pins-cases: $(BUILD)/pnr/3_place.odb
	@mkdir -p $(CHECK_DIR)/pins
	@test -n "$(PIN_CASES)" || { echo "check-pins-cases: no cases"; exit 1; }
	@for case in $(PIN_CASES); do \
	  sed -f $$case $(BUILD)/pnr/placed.def > $(CHECK_DIR)/pins/case.def; \
	  if $(PYTHON) scripts/compare_pins.py $(CHECK_DIR)/pins/case.def --against $(PINS_REFERENCE) \
	       > $(CHECK_DIR)/pins/$$(basename $$case .sed).log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: $$(tail -n 1 $(CHECK_DIR)/pins/$$(basename $$case .sed).log)"; \
	done
	@rm -f $(CHECK_DIR)/pins/case.def

# Cell output stage through resets
# A random testbench of the stage alone: no cell may be cut, lost without a reset, repeated, or offered
# after a reset edge that came once it was handed over. The grade's patched stage must pass, and A0's
# stage, which lets a buffered cell out after a core reset, must fail.
CELL_OUT_SEEDS  ?= 1 2 3
CELL_OUT_CYCLES ?= 200000
CELL_OUT_FLAGS  ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1

# cell_out_runs: stage file, work folder, expected last line
define cell_out_runs
	@mkdir -p $(2)
	@verilator $(CELL_OUT_FLAGS) --top-module cell_out_check -Mdir $(2)/obj $(1) scripts/cell_out_reset_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
	@for seed in $(CELL_OUT_SEEDS); do \
	  timeout $(CHECK_LIMIT_S) $(2)/obj/Vcell_out_check +seed=$$seed +cycles=$(CELL_OUT_CYCLES) > $(2)/seed_$$seed.log 2>&1; \
	  last=$$(grep -E '^UNIT (PASS|FAIL)$$' $(2)/seed_$$seed.log | tail -n 1); \
	  echo "$(1) seed $$seed: $$(grep '^resets' $(2)/seed_$$seed.log) $${last:-no verdict}"; \
	  grep -m 3 '^ERROR' $(2)/seed_$$seed.log; \
	  test "$$last" = "$(3)" || { echo "$(1): expected $(3)"; exit 1; }; \
	done
endef

cell-out-check:
	$(call cell_out_runs,$(XRESET_CELL_OUT),$(CHECK_DIR)/cell_out/design,UNIT PASS)

cell-out-check-cases:
	$(call cell_out_runs,rtl/crq_cell_out.sv,$(CHECK_DIR)/cell_out/a0,UNIT FAIL)
