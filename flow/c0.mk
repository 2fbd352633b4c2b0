# Revision C0: B1 with the level counters, a base-layer ECO on the routed B1 database
#
# make c0-TARGET runs TARGET in build/c0 with C0's RTL, netlist, testbench configuration and sign-off
# configuration. The ECO's results are never rebuilt by the A0 flow there.

C0_BUILD     = $(BUILD)/c0
C0_SOURCE    = $(C0_BUILD)/source
C0_PNR_DIR   = $(C0_BUILD)/pnr
C0_CHANGE    = eco/eco4_level_counters.patch
C0_PATCHES   = $(B1_PATCHES) $(C0_CHANGE)
C0_MODULE    = rtl/crq_level_counters.sv
C0_RTL       = $(addprefix $(C0_SOURCE)/,$(sort $(RTL_FILES) $(C0_MODULE)))
C0_NETLIST   = $(C0_BUILD)/synth/crq.v
C0_COUNTERS  = $(C0_BUILD)/counters/synth/crq.v
C0_CELL_OUT  = $(C0_SOURCE)/rtl/crq_cell_out.sv

.PHONY: c0-rtl c0-synth c0-counters c0-eco c0-gds c0-views c0-equiv c0-equiv-case c0-bench c0-bench-cases bench-c0-cases

c0-rtl: $(C0_SOURCE)/applied.txt
c0-synth: $(C0_NETLIST)
c0-counters: $(C0_COUNTERS)
c0-eco: $(C0_PNR_DIR)/6_final.odb
c0-gds: $(C0_BUILD)/final/crq.gds

# B0's own runs, with the counters read at their end
TB_C0_OWN_RUNS = $(subst revision=B0,revision=C0,$(TB_B0_OWN_RUNS))

# Any other target, with the ECO's results marked as made so that the A0 flow never runs in build/c0
C0_MAKE = $(MAKE) --no-print-directory BUILD=$(C0_BUILD) RTL_FILES='$(C0_RTL)' TB_DESIGN=design_c0.json \
          TB_RTL='$(C0_RTL)' TB_OWN_RUNS='$(TB_C0_OWN_RUNS)' SIGNOFF_CONFIG=signoff/crq_c0.toml \
          EQUIV_NETLIST=$(C0_PNR_DIR)/final.v \
          $(foreach file,6_final.odb final.odb final.def final.v final.spef,-o $(C0_PNR_DIR)/$(file))

# B1's patches and the counters, in that order; the counters must apply to B1's RTL as it stands
$(C0_SOURCE)/applied.txt: $(RTL_FILES) $(C0_PATCHES)
	@rm -rf $(C0_SOURCE) && mkdir -p $(C0_SOURCE)
	@cp --parents $(RTL_FILES) $(C0_SOURCE)/
	@for patch in $(C0_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(C0_SOURCE) < $$patch > $(C0_SOURCE)/$$(basename $$patch).log \
	    || { cat $(C0_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply to the B1 RTL"; exit 1; }; \
	done
	@sha256sum $(C0_PATCHES) $(C0_RTL) > $@
	@echo "C0 RTL: $(words $(C0_PATCHES)) patches applied in $(C0_SOURCE)"

$(C0_NETLIST): $(C0_SOURCE)/applied.txt
	@$(MAKE) --no-print-directory synth BUILD=$(C0_BUILD) RTL_FILES='$(C0_RTL)'

# The counters alone, with A0's libraries and settings, for the ECO. Synthesis stamps the constraint file by
# name only, so the copy it reads is named by its content.
C0_COUNTERS_SDC = constraints/c0/crq_level_counters.sdc

$(C0_COUNTERS): FORCE $(C0_SOURCE)/applied.txt $(C0_COUNTERS_SDC)
	@mkdir -p $(C0_BUILD)/counters/sdc
	@sdc=$(C0_BUILD)/counters/sdc/$$(sha256sum $(C0_COUNTERS_SDC) | cut -c1-16).sdc; \
	test -f $$sdc || cp $(C0_COUNTERS_SDC) $$sdc; \
	$(MAKE) --no-print-directory synth BUILD=$(C0_BUILD)/counters RTL_FILES='$(C0_SOURCE)/$(C0_MODULE)' \
	  SYNTH_TOP=crq_level_counters SYNTH_SDC=$$sdc SYNTH_KEEP=

# The ECO reruns when B1's database, the counters' netlist or its own script changes. It adds and routes the
# counters (6_4_eco.odb), and its repair stage mends hold and setup with B1's cells held, fills and writes the views.
C0_ECO_INPUTS = $(B1_PNR_DIR)/6_final.odb $(B1_PNR_DIR)/final.spef $(C0_SOURCE)/applied.txt $(C0_COUNTERS) $(C0_NETLIST) \
                $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) flow/crq/eco_c0.tcl scripts/netlist_cells.py \
                $(FLOW_LIBRARY)

$(C0_PNR_DIR)/6_4_eco.sum: FORCE $(B1_PNR_DIR)/6_final.odb $(C0_COUNTERS) $(C0_NETLIST)
	@mkdir -p $(@D)
	@{ sha1sum $(C0_ECO_INPUTS); echo '$(PNR) $(THREADS) $(PLATFORM_DIR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(C0_PNR_DIR)/6_4_eco.odb: $(C0_PNR_DIR)/6_4_eco.sum
	@rm -f $@
	@$(PYTHON) scripts/netlist_cells.py $(C0_COUNTERS) --top crq_level_counters --prefix u_regs.u_level_counters. \
	  --full $(C0_NETLIST) -o $(C0_PNR_DIR)/counters.tcl
	@echo "C0 ECO: flow/crq/eco_c0.tcl, log in $(C0_PNR_DIR)/6_4_eco.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DIR=$(abspath $(C0_PNR_DIR)) ECO_START_DB=$(abspath $(B1_PNR_DIR)/6_final.odb) \
	  ECO_START_SPEF=$(abspath $(B1_PNR_DIR)/final.spef) ECO_CELLS=$(abspath $(C0_PNR_DIR)/counters.tcl) \
	  $(PNR) flow/crq/eco_c0.tcl > $(C0_PNR_DIR)/6_4_eco.log 2>&1; \
	status=$$?; \
	grep -E '^(ECO|Routing|Timing|Cells|FAIL|STAGE FAILED|Error)' $(C0_PNR_DIR)/6_4_eco.log; \
	echo "C0 ECO: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@

$(C0_PNR_DIR)/6_final.odb: $(C0_PNR_DIR)/6_4_eco.odb flow/crq/eco_c0_fix.tcl
	@rm -f $@
	@echo "C0 ECO repair: flow/crq/eco_c0_fix.tcl, log in $(C0_PNR_DIR)/6_final.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DIR=$(abspath $(C0_PNR_DIR)) $(PNR) flow/crq/eco_c0_fix.tcl > $(C0_PNR_DIR)/6_final.log 2>&1; \
	status=$$?; \
	grep -E '^(ECO|Routing|Timing|Cells|FAIL|STAGE FAILED|Error)' $(C0_PNR_DIR)/6_final.log; \
	echo "C0 ECO repair: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@

$(C0_PNR_DIR)/final.def $(C0_PNR_DIR)/final.v $(C0_PNR_DIR)/final.spef: $(C0_PNR_DIR)/6_final.odb ;

$(C0_BUILD)/final/crq.gds: $(C0_PNR_DIR)/6_final.odb scripts/merge_gds.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $(C0_PNR_DIR)/final.def $@ \
	  > $(C0_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(C0_BUILD)/final/merge_gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(C0_BUILD)/final/merge_gds.log

c0-views: $(C0_PNR_DIR)/6_final.odb $(C0_BUILD)/final/crq.gds
	@$(MAKE) --no-print-directory views PNR_DIR=$(C0_PNR_DIR) VIEWS_DIR=$(C0_BUILD)/views

# C0's routed netlist against C0's patched RTL, and B1's routed netlist, which must differ from it
c0-equiv: $(C0_PNR_DIR)/final.v $(C0_NETLIST)
	@$(C0_MAKE) equiv

c0-equiv-case: $(B1_PNR_DIR)/final.v $(C0_NETLIST)
	@$(C0_MAKE) equiv-differs EQUIV_NETLIST=$(B1_PNR_DIR)/final.v EQUIV_DIR=$(C0_BUILD)/equiv_b1

# The testbench in design_c0.json: B1's runs on C0's RTL in C0 mode, with B0's own runs beside them
c0-bench: c0-rtl
	@$(C0_MAKE) bench

# The counters' checks on bad inputs: each case of tests/cases/bench/c0/ edits one file of a copy of C0's RTL,
# or names another configuration, and its run must fail with the message that the case names
C0_BENCH_CASES ?= $(sort $(wildcard tests/cases/bench/c0/*.sed))

c0-bench-cases: c0-rtl
	@$(C0_MAKE) bench-c0-cases

bench-c0-cases: $(TB_BUILD)/runs.txt $(TB_BUILD)/files.f
	$(call tb_cases,$(C0_BENCH_CASES),$(TB_BUILD))

c0-%: c0-rtl $(C0_PNR_DIR)/6_final.odb
	@$(C0_MAKE) $*
