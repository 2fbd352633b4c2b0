# Layout stages of the CRQ block

BUILD        ?= build
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(BUILD)/synth/crq.v
SDC          ?= constraints/crq_func.sdc
PNR_DIR       = $(BUILD)/pnr

OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON   ?= python3

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(abspath $(PNR_DIR)) THREADS=$(THREADS) \
          NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC))

STAGE_INPUTS_1_floorplan = $(NETLIST) flow/crq/setup.tcl flow/crq/floorplan.tcl $(FLOW_LIBRARY)
STAGE_INPUTS_3_place     = $(PNR_DIR)/1_floorplan.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) flow/crq/setup.tcl \
                           flow/crq/place.tcl $(FLOW_LIBRARY)

.PHONY: floorplan place check-floorplan check-floorplan-cases layout-picture FORCE

FORCE:

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/3_place.odb

# A stage reruns when the content of its inputs or its command changes, not
# their dates. Each keeps a sum of them that is rewritten only when it differs.
$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@for input in $(STAGE_INPUTS_$*); do \
	  test -f $$input || { echo "$*: missing input $$input"; exit 1; }; \
	done
	@{ sha1sum $(STAGE_INPUTS_$*); echo '$(PNR) $(THREADS) $(PLATFORM_DIR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/1_floorplan.sum: $(NETLIST)
$(PNR_DIR)/3_place.sum: $(PNR_DIR)/1_floorplan.odb

# run_stage: script, log name
define run_stage
	@rm -f $@
	@echo "$(notdir $@): $(1), log in $(PNR_DIR)/$(2).log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1; status=$$?; \
	grep -E '^(Scan|Outline|Keep-out|Macros|Pins|Spares|Feed point|worst slack|tns|STAGE FAILED|Error)' $(PNR_DIR)/$(2).log; \
	echo "$(notdir $@): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sum
	$(call run_stage,flow/crq/floorplan.tcl,1_floorplan)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sum
	$(call run_stage,flow/crq/place.tcl,3_place)

# floorplan and scan targets
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/crq/setup.tcl

check-floorplan: $(PNR_DIR)/3_place.odb
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/placed.def \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Each bad case must fail the check
check-floorplan-cases:
	@mkdir -p $(BUILD)
	@for case in tests/cases/floorplan/*/; do \
	  settings=flow/crq/setup.tcl; \
	  test -f $${case}setup.tcl && settings=$${case}setup.tcl; \
	  floorplan=$${case}placed.def; \
	  test -f $${case}floorplan.def && floorplan=$${case}floorplan.def; \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$$settings CHECK_FLOORPLAN_DEF=$$floorplan \
	    CHECK_PLACED_DEF=$${case}placed.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(BUILD)/check_case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  echo "$$case: failed as it must (exit $$status)"; \
	done

layout-picture: $(PNR_DIR)/3_place.odb
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_picture.py $(PNR_DIR)/placed.def doc/images/crq_placed.png
