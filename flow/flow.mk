# Layout stages of the CRQ block

BUILD        ?= build
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST      ?= $(BUILD)/synth/crq.v
SDC          ?= constraints/crq_func.sdc
SHIFT_SDC    ?= constraints/crq_shift.sdc
PNR_DIR       = $(BUILD)/pnr

# The layout's own outline, macro rows and pin stretches: a0 or compact
LAYOUT        ?= a0
FLOW_SETTINGS  = flow/crq/setup.tcl flow/crq/layout_$(LAYOUT).tcl

OPENROAD ?= openroad -no_init -no_splash -exit
PYTHON   ?= python3

FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
PICTURE_STEM ?= crq

# Options of the tree builder that only the router takes come from the tool
# layer, and the clock stage appends them to its command
CTS_OPTIONS ?=

PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(abspath $(PNR_DIR)) THREADS=$(THREADS) LAYOUT=$(LAYOUT) \
          NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
          CTS_OPTIONS='$(CTS_OPTIONS)'

STAGE_INPUTS_1_floorplan = $(NETLIST) $(FLOW_SETTINGS) flow/crq/floorplan.tcl $(FLOW_LIBRARY)
STAGE_INPUTS_3_place     = $(PNR_DIR)/1_floorplan.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) \
                           flow/crq/place.tcl $(FLOW_LIBRARY)
STAGE_INPUTS_4_cts       = $(PNR_DIR)/3_place.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) \
                           flow/crq/clock.tcl scripts/clock_report.tcl $(FLOW_LIBRARY)
STAGE_SETTINGS_4_cts     = $(if $(CTS_OPTIONS), $(CTS_OPTIONS))
STAGE_INPUTS_5_route     = $(PNR_DIR)/4_cts.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) \
                           flow/crq/route.tcl $(FLOW_LIBRARY)
STAGE_INPUTS_5_1_eco     = $(PNR_DIR)/5_route.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) \
                           flow/crq/eco.tcl $(FLOW_LIBRARY)
STAGE_INPUTS_6_final     = $(PNR_DIR)/5_1_eco.odb $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) \
                           flow/crq/finish.tcl scripts/clock_report.tcl $(FLOW_LIBRARY)

.PHONY: floorplan place cts route eco final gds check-floorplan check-floorplan-cases check-floorplan-edits check-final \
        slvt-share slvt-share-cases clock-report-cases \
        merge-gds-cases \
        layout-picture routed-picture congestion-map path-report FORCE

FORCE:

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/3_place.odb
cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
eco: $(PNR_DIR)/5_1_eco.odb
final: $(PNR_DIR)/6_final.odb
gds: $(BUILD)/final/crq.gds

# Files that a stage writes beside its database
$(PNR_DIR)/placed.def $(PNR_DIR)/placed.v: $(PNR_DIR)/3_place.odb ;
$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/6_final.odb ;

# A stage reruns when the content of its inputs or its command changes, not
# their dates. Each keeps a sum of them that is rewritten only when it differs.
$(PNR_DIR)/%.sum: FORCE
	@mkdir -p $(@D)
	@for input in $(STAGE_INPUTS_$*); do \
	  test -f $$input || { echo "$*: missing input $$input"; exit 1; }; \
	done
	@{ sha1sum $(STAGE_INPUTS_$*); echo '$(PNR) $(THREADS) $(PLATFORM_DIR)$(STAGE_SETTINGS_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PNR_DIR)/1_floorplan.sum: $(NETLIST)
$(PNR_DIR)/3_place.sum: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/4_cts.sum: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/5_route.sum: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/5_1_eco.sum: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/6_final.sum: $(PNR_DIR)/5_1_eco.odb

# run_stage: script, log name
define run_stage
	@rm -f $@
	@echo "$(notdir $@): $(1), log in $(PNR_DIR)/$(2).log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(PNR) $(1) > $(PNR_DIR)/$(2).log 2>&1; status=$$?; \
	grep -E '^(Scan|Outline|Keep-out|Macros|Macro clock|Pins|Spares|Port buffers|Port clock|Feed point|Clock|Timing|Cells|Routing|Antennas|Fill|FAIL|ECO|worst slack|tns|STAGE FAILED|Error)' $(PNR_DIR)/$(2).log; \
	echo "$(notdir $@): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@
endef

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sum
	$(call run_stage,flow/crq/floorplan.tcl,1_floorplan)

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sum
	$(call run_stage,flow/crq/place.tcl,3_place)

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sum
	$(call run_stage,flow/crq/clock.tcl,4_cts)

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sum
	$(call run_stage,flow/crq/route.tcl,5_route)

$(PNR_DIR)/5_1_eco.odb: $(PNR_DIR)/5_1_eco.sum
	$(call run_stage,flow/crq/eco.tcl,5_1_eco)

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/6_final.sum
	$(call run_stage,flow/crq/finish.tcl,6_final)

# floorplan and scan targets
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(LAYOUT) CHECK_SETTINGS=flow/crq/setup.tcl \
            CHECK_TARGETS=scripts/targets_$(LAYOUT).tcl

check-floorplan: $(PNR_DIR)/3_place.odb
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/placed.def \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The same targets held on the routed block
check-final: $(PNR_DIR)/6_final.odb
	$(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_PLACED_DEF=$(PNR_DIR)/final.def \
	  $(OPENROAD) scripts/check_floorplan.tcl

# SLVT share of the routed block's cells
slvt-share: $(PNR_DIR)/6_final.odb
	$(PYTHON) scripts/count_cells.py $(PNR_DIR)/final.v --top crq --max-slvt $(MAX_SLVT_PCT) -o $(PNR_DIR)/final_cells.txt

# Each netlist case, named with its top module, must fail the cell count with the expected text
# (underscores stand for spaces in the text)
SLVT_CASES = count_cells_slvt:over:SLVT_share count_cells_garbled:garbled:unreadable_statement

slvt-share-cases:
	@mkdir -p $(BUILD)/checks
	@for entry in $(SLVT_CASES); do \
	  case=$$(echo $$entry | cut -d: -f1); top=$$(echo $$entry | cut -d: -f2); expected=$$(echo $$entry | cut -d: -f3 | tr _ ' '); \
	  $(PYTHON) scripts/count_cells.py tests/cases/$$case.v --top $$top --max-slvt $(MAX_SLVT_PCT) \
	    -o $(BUILD)/checks/$$case.txt > $(BUILD)/checks/$$case.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "tests/cases/$$case.v: passed, but must fail"; exit 1; fi; \
	  if ! grep -qF "$$expected" $(BUILD)/checks/$$case.log; then \
	    echo "tests/cases/$$case.v: failed (exit $$status), but without '$$expected'"; exit 1; fi; \
	  echo "tests/cases/$$case.v: failed as it must (exit $$status)"; \
	done

# Each bad case must fail the check
check-floorplan-cases:
	@mkdir -p $(BUILD)
	@for case in tests/cases/floorplan/*/; do \
	  settings=flow/crq/setup.tcl; \
	  test -f $${case}setup.tcl && settings=$${case}setup.tcl; \
	  floorplan=$${case}placed.def; \
	  test -f $${case}floorplan.def && floorplan=$${case}floorplan.def; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(LAYOUT) CHECK_SETTINGS=$$settings CHECK_TARGETS=scripts/targets_$(LAYOUT).tcl \
	    CHECK_FLOORPLAN_DEF=$$floorplan \
	    CHECK_PLACED_DEF=$${case}placed.def $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/check_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_floorplan)' $(BUILD)/check_case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  echo "$$case: failed as it must (exit $$status)"; \
	done

# Each edit of the layout's own placed DEF must fail the check with the text of its "Fails with" line
FLOORPLAN_EDITS ?=

check-floorplan-edits: $(PNR_DIR)/3_place.odb
	@test -n "$(FLOORPLAN_EDITS)" || { echo "check-floorplan-edits: no edits for the $(LAYOUT) layout"; exit 1; }
	@mkdir -p $(BUILD)/checks/floorplan
	@for edit in $(FLOORPLAN_EDITS); do \
	  name=$$(basename $$edit .sed); copy=$(BUILD)/checks/floorplan/$$name.def; \
	  sed -f $$edit $(PNR_DIR)/placed.def > $$copy; \
	  if cmp -s $(PNR_DIR)/placed.def $$copy; then echo "$$edit: changed nothing"; exit 1; fi; \
	  expected=$$(sed -n 's/^# Fails with: //p' $$edit); \
	  test -n "$$expected" || { echo "$$edit: no 'Fails with' line"; exit 1; }; \
	  $(CHECK_ENV) CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def CHECK_PLACED_DEF=$$copy \
	    $(OPENROAD) scripts/check_floorplan.tcl > $$copy.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $$copy.log; \
	  if [ $$status -eq 0 ]; then echo "$$edit: passed, but must fail"; exit 1; fi; \
	  if ! grep -qF "$$expected" $$copy.log; then echo "$$edit: failed, but without '$$expected'"; exit 1; fi; \
	  echo "$$edit: failed as it must (exit $$status)"; \
	done

# GDS of the final DEF, with the kit's cells as instances and the register
# files as empty black boxes
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

$(BUILD)/final/crq.gds: $(PNR_DIR)/6_final.odb scripts/merge_gds.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $(PNR_DIR)/final.def $@ \
	  > $(BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(BUILD)/final/merge_gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(BUILD)/final/merge_gds.log

routed-picture: $(PNR_DIR)/6_final.odb
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/routed_picture.py $(PNR_DIR)/final.def doc/images/$(PICTURE_STEM)_routed.png

# Each bad case must fail the clock report
clock-report-cases:
	@mkdir -p $(BUILD)
	@for case in tests/cases/clock_report/*/; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=$${case}setup.tcl CLOCK_REPORT_DESIGN=$${case}design.def \
	    CLOCK_REPORT_SDC=$${case}clocks.sdc $(PNR) scripts/clock_report.tcl > $(BUILD)/clock_case.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|STAGE FAILED|Clock)' $(BUILD)/clock_case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  echo "$$case: failed as it must (exit $$status)"; \
	done

# Each bad case must fail the GDS merge
merge-gds-cases:
	@mkdir -p $(BUILD)
	@for case in tests/cases/merge_gds/*/; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $${case}design.def $(BUILD)/merge_case.gds \
	    > $(BUILD)/merge_case.log 2>&1; \
	  status=$$?; grep -E '^(merge_gds|GDS)' $(BUILD)/merge_case.log; \
	  if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	  echo "$$case: failed as it must (exit $$status)"; \
	done

# Congestion of the global route, by gcell, for the run records
congestion-map: $(PNR_DIR)/5_route.odb scripts/congestion_map.tcl scripts/congestion_map.py
	@mkdir -p runs/images
	CONGESTION_DB=$(PNR_DIR)/5_route_global.odb CONGESTION_OUT=$(PNR_DIR)/congestion.tsv \
	  $(PNR) scripts/congestion_map.tcl > $(PNR_DIR)/congestion.log 2>&1 || { tail -n 5 $(PNR_DIR)/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py $(PNR_DIR)/congestion.tsv -o runs/images/$(PICTURE_STEM)_congestion.png

layout-picture: $(PNR_DIR)/3_place.odb
	@mkdir -p doc/images
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_picture.py $(PNR_DIR)/placed.def doc/images/$(PICTURE_STEM)_placed.png

# Hand-off views
# make views writes the views of the routed database in PNR_DIR into VIEWS_DIR: the abstract crq.lef,
# the netlist crq.v without fill, crq.spef, crq.gds, a timing model crq_<mode>_<corner>.lib for the func
# and shift modes at SS, TT and FF, and a standalone crq_<mode>.sdc for each mode. Each view is read
# back, and make views-cases hands bad copies of them to the same checks.
#
# The database is taken as it stands and never rebuilt here, so a layout made elsewhere (a snapshot or
# the other revision) keeps its state. In the flow's own folder, make final comes first.
# Each model comes from a session of its own, from a copy of the constraints without set_driving_cell,
# since the model would count the port's driving cell into every arc.
VIEWS_DIR       ?= $(BUILD)/views
VIEWS_WORK      ?= $(VIEWS_DIR)_work
VIEWS_DATABASE   = $(PNR_DIR)/6_final.odb
VIEWS_MODES     ?= func shift
VIEWS_CORNERS   ?= SS TT FF
VIEWS_SLOW      ?= SS
VIEWS_FAST      ?= FF
VIEWS_CLOCKS    ?= clk ring_clk
VIEWS_SDC_func   = $(SDC)
VIEWS_SDC_shift  = $(SHIFT_SDC)

# Inputs that must have setup and hold arcs in each mode's models
VIEWS_TIMED_INPUTS_func  ?= upd_valid upd_queue upd_depth epoch_tick cell_ready ring_in_valid ring_in_data
VIEWS_TIMED_INPUTS_shift ?= $(VIEWS_TIMED_INPUTS_func) scan_in

VIEWS_SDC_FILES  = $(notdir $(wildcard $(dir $(SDC))*.sdc))
VIEWS_MODELS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(mode)_$(corner)))
VIEWS_FILES      = $(addprefix $(VIEWS_DIR)/,crq.lef crq.v crq.spef crq.gds $(addsuffix .lib,$(addprefix crq_,$(VIEWS_MODELS))) \
                     $(addsuffix .sdc,$(addprefix crq_,$(VIEWS_MODES))))
VIEWS_CHECKS     = $(addsuffix .txt,$(addprefix $(VIEWS_WORK)/times_,$(VIEWS_MODELS)) \
                     $(addprefix $(VIEWS_WORK)/sdc_,$(VIEWS_MODES))) $(VIEWS_WORK)/gds.txt
VIEWS_REFERENCES = $(addsuffix .txt,$(addprefix $(VIEWS_WORK)/reference_,$(VIEWS_MODES)))

VIEWS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(abspath $(PNR_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) LAYOUT=$(LAYOUT) \
            THREADS=$(THREADS)

# Mode and corner of a model's stem, such as shift_TT
views_mode   = $(word 1,$(subst _, ,$(1)))
views_corner = $(word 2,$(subst _, ,$(1)))

# views_check_env: mode, corner, LEF, Liberty, times written
views_check_env = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LEF=$(abspath $(3)) VIEWS_LIBERTY=$(abspath $(4)) \
  VIEWS_TIMES=$(abspath $(5)) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/crq.v) VIEWS_CLOCKS='$(VIEWS_CLOCKS)' \
  VIEWS_TIMED_INPUTS='$(VIEWS_TIMED_INPUTS_$(1))' \
  VIEWS_SLOW_TIMES=$(if $(filter $(VIEWS_SLOW),$(2)),,$(abspath $(VIEWS_WORK)/times_$(1)_$(VIEWS_SLOW).txt))

# views_sdc_env: mode, SDC, summary written
views_sdc_env = VIEWS_MODE=$(1) VIEWS_SDC_FILE=$(abspath $(2)) VIEWS_SUMMARY=$(abspath $(3)) \
  VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/crq.v) VIEWS_REFERENCE=$(abspath $(VIEWS_WORK)/reference_$(1).txt)

.PHONY: views views-cases

views: $(VIEWS_FILES) $(VIEWS_REFERENCES) $(VIEWS_CHECKS)
	@wc -c $(VIEWS_FILES)

# run_views: step, log name, settings
define run_views
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@rm -f $@
	@echo "$(notdir $@): log in $(VIEWS_WORK)/$(2).log"
	@$(VIEWS_ENV) VIEWS_STEP=$(1) $(3) $(PNR) flow/crq/views.tcl > $(VIEWS_WORK)/$(2).log 2>&1; status=$$?; \
	grep -E '^(Views|worst slack|FAIL|STAGE FAILED|Error|\[ERROR)' $(VIEWS_WORK)/$(2).log; \
	test $$status -eq 0 -a -f $@
endef

# The views follow the content of the database and its DEF
$(VIEWS_WORK)/database.sha1: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_DATABASE) $(PNR_DIR)/final.def; do \
	  test -f $$file || { echo "views: no $$file, so there is no routed database to hand off"; exit 1; }; \
	done
	@sha1sum $(VIEWS_DATABASE) $(PNR_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_DIR)/crq.lef $(VIEWS_DIR)/crq.v $(VIEWS_DIR)/crq.spef &: $(VIEWS_WORK)/database.sha1 flow/crq/views.tcl \
                                                                $(FLOW_SETTINGS)
	$(call run_views,layout,layout,)

$(VIEWS_WORK)/sdc/%.sdc: $(dir $(SDC))%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@
	@if grep -n set_driving_cell $@; then echo "$@: set_driving_cell left after filtering"; rm -f $@; exit 1; fi

# The constraints take their port budgets from the sign-off command's SDC procedures, an input as well
VIEWS_SDC_PROCEDURES = $(wildcard $(SIGNOFF_DIR)/sdc.tcl)

$(VIEWS_DIR)/crq_%.lib: $(VIEWS_WORK)/database.sha1 $(VIEWS_DIR)/crq.spef \
                        $(addprefix $(VIEWS_WORK)/sdc/,$(VIEWS_SDC_FILES)) $(VIEWS_SDC_PROCEDURES) flow/crq/views.tcl \
                        $(FLOW_SETTINGS)
	$(call run_views,model,model_$*,VIEWS_MODE=$(call views_mode,$*) VIEWS_CORNER=$(call views_corner,$*) \
	  VIEWS_SDC=$(abspath $(VIEWS_WORK)/sdc/$(notdir $(VIEWS_SDC_$(call views_mode,$*)))))

# Standalone constraints, written back by the timer from the flow's own, and the clocks, endpoints
# and slacks that the flow's constraints give
$(VIEWS_DIR)/crq_%.sdc $(VIEWS_WORK)/reference_%.txt: $(VIEWS_WORK)/database.sha1 $(wildcard $(dir $(SDC))*.sdc) \
                                                      $(VIEWS_SDC_PROCEDURES) flow/crq/views.tcl $(FLOW_SETTINGS)
	$(call run_views,sdc,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$(abspath $(VIEWS_SDC_$*)) \
	  VIEWS_REFERENCE=$(abspath $(VIEWS_WORK)/reference_$*.txt))

# The GDS is merged by the flow's script from this database's DEF, since the flow's own GDS in
# BUILD may belong to another layout
$(VIEWS_DIR)/crq.gds: $(VIEWS_WORK)/database.sha1 scripts/merge_gds.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	@echo "$(notdir $@): log in $(VIEWS_WORK)/merge_gds.log"
	@PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $(PNR_DIR)/final.def $@ \
	  > $(VIEWS_WORK)/merge_gds.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/merge_gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(VIEWS_WORK)/merge_gds.log

# Each model's check writes its outputs' clock-to-output and its minimum period, and the faster
# corners of a mode are held below its slow one
$(VIEWS_WORK)/times_%.txt: $(VIEWS_DIR)/crq_%.lib $(VIEWS_DIR)/crq.lef $(VIEWS_DIR)/crq.v flow/crq/views.tcl
	$(call run_views,check,check_$*,$(call views_check_env,$(call views_mode,$*),$(call views_corner,$*),\
	  $(VIEWS_DIR)/crq.lef,$<,$@))

$(foreach mode,$(VIEWS_MODES),\
  $(eval $(addsuffix .txt,$(addprefix $(VIEWS_WORK)/times_$(mode)_,$(filter-out $(VIEWS_SLOW),$(VIEWS_CORNERS)))): \
           $(VIEWS_WORK)/times_$(mode)_$(VIEWS_SLOW).txt))

$(VIEWS_WORK)/sdc_%.txt: $(VIEWS_DIR)/crq_%.sdc $(VIEWS_WORK)/reference_%.txt $(VIEWS_DIR)/crq.v flow/crq/views.tcl
	$(call run_views,sdc_check,sdc_check_$*,$(call views_sdc_env,$*,$<,$@))

$(VIEWS_WORK)/gds.txt: $(VIEWS_DIR)/crq.gds $(VIEWS_DIR)/crq.lef scripts/check_gds_view.py
	$(KLAYOUT_PYTHON) scripts/check_gds_view.py $(VIEWS_DIR)/crq.gds $(VIEWS_DIR)/crq.lef -o $@

# Bad cases
# Each sed script makes a faulty copy of one view, and the check of the view that the copy stands
# for must fail on it with the text that the script's "Fails with" line gives.
# views_case: case name, view that the script edits, view that the copy stands for, check command
define views_case
	@mkdir -p $(VIEWS_WORK)/cases/$(1)
	@sed -f tests/cases/views/$(1).sed $(VIEWS_DIR)/$(2) > $(VIEWS_WORK)/cases/$(1)/$(3)
	@if cmp -s $(VIEWS_DIR)/$(2) $(VIEWS_WORK)/cases/$(1)/$(3); then echo "$(1): changed nothing"; exit 1; fi
	@expected=$$(sed -n 's/^# Fails with: //p' tests/cases/views/$(1).sed); \
	test -n "$$expected" || { echo "tests/cases/views/$(1).sed: no 'Fails with' line"; exit 1; }; \
	$(4) > $(VIEWS_WORK)/cases/$(1)/check.log 2>&1; status=$$?; \
	grep -E '^(FAIL|STAGE FAILED|check_gds_view)' $(VIEWS_WORK)/cases/$(1)/check.log | head -n 12; \
	if [ $$status -eq 0 ]; then echo "tests/cases/views/$(1).sed: passed, but must fail"; exit 1; fi; \
	if ! grep -qF "$$expected" $(VIEWS_WORK)/cases/$(1)/check.log; then \
	  echo "tests/cases/views/$(1).sed: failed (exit $$status), but without '$$expected'"; exit 1; fi; \
	echo "tests/cases/views/$(1).sed: failed as it must (exit $$status)"
endef

# Checks of a case's copy: case name, copy's name; models also take the mode and corner it stands for
views_case_lef = $(if $(filter %.lef,$(2)),$(VIEWS_WORK)/cases/$(1)/$(2),$(VIEWS_DIR)/crq.lef)
views_case_lib = $(if $(filter %.lib,$(2)),$(VIEWS_WORK)/cases/$(1)/$(2),$(VIEWS_DIR)/crq_$(3)_$(4).lib)
views_model_case = $(VIEWS_ENV) VIEWS_STEP=check $(call views_check_env,$(3),$(4),$(call views_case_lef,$(1),$(2)),\
                     $(call views_case_lib,$(1),$(2),$(3),$(4)),$(VIEWS_WORK)/cases/$(1)/times.txt) \
                     $(PNR) flow/crq/views.tcl
views_sdc_case   = $(VIEWS_ENV) VIEWS_STEP=sdc_check \
                     $(call views_sdc_env,$(3),$(VIEWS_WORK)/cases/$(1)/$(2),$(VIEWS_WORK)/cases/$(1)/summary.txt) \
                     $(PNR) flow/crq/views.tcl
views_gds_case   = $(KLAYOUT_PYTHON) scripts/check_gds_view.py $(VIEWS_DIR)/crq.gds $(VIEWS_WORK)/cases/$(1)/$(2) \
                     -o $(VIEWS_WORK)/cases/$(1)/gds.txt

views-cases: $(VIEWS_FILES) $(VIEWS_REFERENCES) $(VIEWS_CHECKS)
	$(call views_case,lef_no_ground,crq.lef,crq.lef,$(call views_model_case,lef_no_ground,crq.lef,func,$(VIEWS_FAST)))
	$(call views_case,lef_missing_port,crq.lef,crq.lef,$(call views_model_case,lef_missing_port,crq.lef,func,$(VIEWS_FAST)))
	$(call views_case,lef_keep_out_blocked,crq.lef,crq.lef,$(call views_model_case,lef_keep_out_blocked,crq.lef,func,$(VIEWS_FAST)))
	$(call views_case,lef_supply_pin_blocked,crq.lef,crq.lef,$(call views_model_case,lef_supply_pin_blocked,crq.lef,func,$(VIEWS_FAST)))
	$(call views_case,lib_renamed_port,crq_func_$(VIEWS_FAST).lib,crq_func_$(VIEWS_FAST).lib,\
	  $(call views_model_case,lib_renamed_port,crq_func_$(VIEWS_FAST).lib,func,$(VIEWS_FAST)))
	$(call views_case,lib_no_clk_arcs,crq_func_$(VIEWS_FAST).lib,crq_func_$(VIEWS_FAST).lib,\
	  $(call views_model_case,lib_no_clk_arcs,crq_func_$(VIEWS_FAST).lib,func,$(VIEWS_FAST)))
	$(call views_case,slow_model_as_fast,crq_func_$(VIEWS_SLOW).lib,crq_func_$(VIEWS_FAST).lib,\
	  $(call views_model_case,slow_model_as_fast,crq_func_$(VIEWS_FAST).lib,func,$(VIEWS_FAST)))
	$(call views_case,shift_slow_model_as_fast,crq_shift_$(VIEWS_SLOW).lib,crq_shift_$(VIEWS_FAST).lib,\
	  $(call views_model_case,shift_slow_model_as_fast,crq_shift_$(VIEWS_FAST).lib,shift,$(VIEWS_FAST)))
	$(call views_case,func_model_as_shift,crq_func_$(VIEWS_FAST).lib,crq_shift_$(VIEWS_FAST).lib,\
	  $(call views_model_case,func_model_as_shift,crq_shift_$(VIEWS_FAST).lib,shift,$(VIEWS_FAST)))
	$(call views_case,lib_library_name,crq_shift_$(VIEWS_FAST).lib,crq_shift_$(VIEWS_FAST).lib,\
	  $(call views_model_case,lib_library_name,crq_shift_$(VIEWS_FAST).lib,shift,$(VIEWS_FAST)))
	$(call views_case,sdc_source,crq_func.sdc,crq_func.sdc,$(call views_sdc_case,sdc_source,crq_func.sdc,func))
	$(call views_case,sdc_variable,crq_func.sdc,crq_func.sdc,$(call views_sdc_case,sdc_variable,crq_func.sdc,func))
	$(call views_case,sdc_procedures,crq_func.sdc,crq_func.sdc,$(call views_sdc_case,sdc_procedures,crq_func.sdc,func))
	$(call views_case,sdc_path,crq_shift.sdc,crq_shift.sdc,$(call views_sdc_case,sdc_path,crq_shift.sdc,shift))
	$(call views_case,sdc_unmatched_pin,crq_func.sdc,crq_func.sdc,\
	  $(call views_sdc_case,sdc_unmatched_pin,crq_func.sdc,func))
	$(call views_case,sdc_unmatched_port,crq_func.sdc,crq_func.sdc,\
	  $(call views_sdc_case,sdc_unmatched_port,crq_func.sdc,func))
	$(call views_case,sdc_clock_period,crq_func.sdc,crq_func.sdc,\
	  $(call views_sdc_case,sdc_clock_period,crq_func.sdc,func))
	$(call views_case,sdc_lost_outputs,crq_shift.sdc,crq_shift.sdc,\
	  $(call views_sdc_case,sdc_lost_outputs,crq_shift.sdc,shift))
	$(call views_case,sdc_lost_derate,crq_func.sdc,crq_func.sdc,$(call views_sdc_case,sdc_lost_derate,crq_func.sdc,func))
	$(call views_case,gds_lef_size,crq.lef,crq.lef,$(call views_gds_case,gds_lef_size,crq.lef))
	$(call views_case,gds_lef_renamed_pin,crq.lef,crq.lef,$(call views_gds_case,gds_lef_renamed_pin,crq.lef))

# Worst paths by group on the final database, for the run records
path-report: $(PNR_DIR)/6_final.odb
	@for mode in func:$(SDC) shift:$(SHIFT_SDC); do \
	  sdc=$${mode#*:}; mode=$${mode%%:*}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(LAYOUT) CHECK_SETTINGS=flow/crq/setup.tcl PATH_REPORT_DB=$(PNR_DIR)/6_final.odb \
	    PATH_REPORT_SPEF=$(PNR_DIR)/final.spef PATH_REPORT_SDC=$$sdc PATH_REPORT_MODE=$$mode \
	    $(PNR) scripts/path_report.tcl > $(PNR_DIR)/paths_$$mode.log 2>&1 || { tail -n 5 $(PNR_DIR)/paths_$$mode.log; exit 1; }; \
	  if grep -q '^FAIL' $(PNR_DIR)/paths_$$mode.log; then grep '^FAIL' $(PNR_DIR)/paths_$$mode.log; exit 1; fi; \
	  grep -E '^(Paths|  )' $(PNR_DIR)/paths_$$mode.log; \
	done
