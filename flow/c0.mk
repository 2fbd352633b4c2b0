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

$(C0_PNR_DIR)/6_final.odb: $(C0_PNR_DIR)/6_4_eco.odb flow/crq/eco_c0_fix.tcl scripts/clock_report.tcl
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

# C0's routed netlist against C0's patched RTL
c0-equiv: $(C0_PNR_DIR)/final.v $(C0_NETLIST)
	@$(C0_MAKE) equiv

# The bad case is a copy of C0's netlist whose counter address decode has lost its inverter, so that every
# register access outside the counters is answered as a counter's, with status 0. The checker finds a difference
# only on a run that shows it at a port, and its runs make such accesses often but reach a counter address
# seldom. The other cases in tests/cases/equiv_c0/ show only on a counter address and ended undecided, so they
# stay listed misses and are not run here. The old check folder is removed first, so that a run that stops
# before the checker cannot pass on the verdict of an earlier run.
C0_EQUIV_CASE = tests/cases/equiv_c0/counter_hit_inverted.sed

c0-equiv-case: $(C0_PNR_DIR)/final.v $(C0_NETLIST)
	@rm -rf $(C0_BUILD)/equiv_case
	@mkdir -p $(C0_BUILD)/equiv_case
	@sed -f $(C0_EQUIV_CASE) $(C0_PNR_DIR)/final.v > $(C0_BUILD)/equiv_case/final.v
	@if cmp -s $(C0_BUILD)/equiv_case/final.v $(C0_PNR_DIR)/final.v; then echo "$(C0_EQUIV_CASE): changed nothing"; exit 1; fi
	@$(C0_MAKE) equiv-differs EQUIV_NETLIST=$(C0_BUILD)/equiv_case/final.v EQUIV_DIR=$(C0_BUILD)/equiv_case/check

# The testbench in design_c0.json: B1's runs on C0's RTL in C0 mode, with B0's own runs beside them
c0-bench: c0-rtl
	@$(C0_MAKE) bench

# The counters' checks on bad inputs: each case of tests/cases/bench/c0/ edits one file of a copy of C0's RTL,
# or names another configuration, and its run must fail with the message that the case names
C0_BENCH_CASES ?= $(sort $(wildcard tests/cases/bench/c0/*.sed))

c0-bench-cases: c0-rtl
	@$(C0_MAKE) bench-c0-cases

.PHONY: c0-counter-probes c0-counter-probes-cases

# C0's FORCED_COUNT and OVERDUE_COUNT counted exactly inside the design, and the cases that only those counts can tell
c0-counter-probes: c0-rtl
	@$(C0_MAKE) bench-counter-probes

c0-counter-probes-cases: c0-rtl
	@$(C0_MAKE) bench-counter-probes-cases

# The bench's files are named in tb/bench.mk, which the Makefile includes after this file, so they are made here
bench-c0-cases:
	@$(MAKE) --no-print-directory $(TB_BUILD)/runs.txt $(TB_BUILD)/files.f
	$(call tb_cases,$(C0_BENCH_CASES),$(TB_BUILD))

c0-%: c0-rtl $(C0_PNR_DIR)/6_final.odb
	@$(C0_MAKE) $*

# Own checks
# The checks of A0's layout and B1's own checks on C0's routed block, with B1's layout settings (A0's). The
# ECO's results, B1's and A0's are taken as they stand: a missing file fails the check, and no target here
# names them as prerequisites, since that would let make run the ECO or synthesis again.
C0_CHECKS     = $(C0_BUILD)/checks
C0_CHECK_ENV  = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=a0 CHECK_SETTINGS=flow/crq/setup.tcl \
                CHECK_TARGETS=scripts/targets_a0.tcl CHECK_FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def

C0_OWN_CHECKS      = c0-check-final c0-slvt-share c0-feed-check c0-scan-shift c0-x-reset c0-cell-out \
                     c0-cell-port-reset
C0_OWN_CHECK_CASES = $(addsuffix -cases,$(C0_OWN_CHECKS))

.PHONY: $(C0_OWN_CHECKS) $(C0_OWN_CHECK_CASES) c0-own-checks c0-own-checks-cases c0-spares c0-spares-cases \
        c0-masks c0-masks-cases c0-checks

# c0_inputs: files that must be there
define c0_inputs
	@for file in $(1); do \
	  test -s $$file || { echo "$$file is missing, so the check cannot run"; exit 1; }; \
	done
endef

c0-own-checks: $(C0_OWN_CHECKS)
c0-own-checks-cases: $(C0_OWN_CHECK_CASES)
c0-checks: c0-spares c0-spares-cases c0-masks c0-masks-cases c0-own-checks c0-own-checks-cases

# Floorplan and scan targets on the routed block
# The utilization is taken at A0's floorplan, which B0, B1 and C0 keep.
c0-check-final:
	$(call c0_inputs,$(C0_PNR_DIR)/final.def $(PNR_DIR)/1_floorplan.def)
	@mkdir -p $(C0_CHECKS)/floorplan
	@$(C0_CHECK_ENV) CHECK_PLACED_DEF=$(C0_PNR_DIR)/final.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(C0_CHECKS)/floorplan/final.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(C0_CHECKS)/floorplan/final.log; exit $$status

# A0's bad floorplans, and edits of C0's routed DEF that must fail with the text of their "Fails with" line
C0_FLOORPLAN_EDITS ?= $(sort $(wildcard tests/cases/floorplan_c0/*.sed))

c0-check-final-cases:
	$(call c0_inputs,$(C0_PNR_DIR)/final.def $(PNR_DIR)/1_floorplan.def $(C0_FLOORPLAN_EDITS))
	@$(MAKE) --no-print-directory check-floorplan-cases BUILD=$(C0_CHECKS)/floorplan
	@for edit in $(C0_FLOORPLAN_EDITS); do \
	  name=$$(basename $$edit .sed); copy=$(C0_CHECKS)/floorplan/$$name.def; \
	  sed -f $$edit $(C0_PNR_DIR)/final.def > $$copy; \
	  if cmp -s $(C0_PNR_DIR)/final.def $$copy; then echo "$$edit: changed nothing"; exit 1; fi; \
	  expected=$$(sed -n 's/^# Fails with: //p' $$edit); \
	  test -n "$$expected" || { echo "$$edit: no 'Fails with' line"; exit 1; }; \
	  $(C0_CHECK_ENV) CHECK_PLACED_DEF=$$copy $(OPENROAD) scripts/check_floorplan.tcl > $$copy.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $$copy.log | cut -c1-300; \
	  if [ $$status -eq 0 ]; then echo "$$edit: passed, but must fail"; exit 1; fi; \
	  if ! grep -qF "$$expected" $$copy.log; then echo "$$edit: failed, but without '$$expected'"; exit 1; fi; \
	  echo "$$edit: failed as it must (exit $$status)"; \
	  rm -f $$copy; \
	done

# SLVT share of the routed block's cells
c0-slvt-share:
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	@mkdir -p $(C0_CHECKS)
	$(PYTHON) scripts/count_cells.py $(C0_PNR_DIR)/final.v --top crq --max-slvt $(MAX_SLVT_PCT) -o $(C0_CHECKS)/final_cells.txt

# A0's netlist cases, and C0's netlist with every RVT cell made SLVT
c0-slvt-share-cases:
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	@$(MAKE) --no-print-directory slvt-share-cases BUILD=$(C0_BUILD)
	@sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(C0_PNR_DIR)/final.v > $(C0_CHECKS)/all_slvt.v
	@if $(PYTHON) scripts/count_cells.py $(C0_CHECKS)/all_slvt.v --top crq --max-slvt $(MAX_SLVT_PCT) \
	     -o $(C0_CHECKS)/all_slvt.txt > $(C0_CHECKS)/all_slvt.log 2>&1; then \
	  echo "C0 netlist made SLVT: passed, but must fail"; exit 1; \
	elif ! grep -qF 'SLVT share' $(C0_CHECKS)/all_slvt.log; then \
	  cat $(C0_CHECKS)/all_slvt.log; echo "C0 netlist made SLVT: failed, but not on the SLVT share"; exit 1; \
	else echo "C0 netlist made SLVT: failed as it must ($$(grep -m 1 'SLVT share' $(C0_CHECKS)/all_slvt.log))"; fi
	@rm -f $(C0_CHECKS)/all_slvt.v

# Feed points of the routed block's supply pins against B1's feed file, which is A0's
C0_FEED_POINTS = $(C0_CHECKS)/feed/feed_points.tsv

c0-feed-check:
	$(call c0_inputs,$(C0_PNR_DIR)/final.def)
	@mkdir -p $(C0_CHECKS)/feed
	$(PYTHON) scripts/def_feed_points.py $(C0_PNR_DIR)/final.def -o $(C0_FEED_POINTS)
	@$(MAKE) --no-print-directory feed-check FEED_POINTS=$(C0_FEED_POINTS) FEED_CONFIG=signoff/crq_feed.toml \
	  CHECK_DIR=$(C0_CHECKS)

# A0's cases, and a copy of C0's routed DEF with one supply pin moved
c0-feed-check-cases: c0-feed-check
	@$(MAKE) --no-print-directory feed-check-cases FEED_POINTS=$(C0_FEED_POINTS) FEED_CONFIG=signoff/crq_feed.toml \
	  CHECK_DIR=$(C0_CHECKS)
	@sed -f tests/cases/feed/supply_pin_moved.sed $(C0_PNR_DIR)/final.def > $(C0_CHECKS)/feed/supply_pin_moved.def
	@if cmp -s $(C0_PNR_DIR)/final.def $(C0_CHECKS)/feed/supply_pin_moved.def; then \
	  echo "tests/cases/feed/supply_pin_moved.sed: changed nothing"; exit 1; fi
	@$(PYTHON) scripts/def_feed_points.py $(C0_CHECKS)/feed/supply_pin_moved.def -o $(C0_CHECKS)/feed/supply_pin_moved.tsv
	@if $(MAKE) --no-print-directory feed-check FEED_POINTS=$(C0_CHECKS)/feed/supply_pin_moved.tsv \
	     FEED_CONFIG=signoff/crq_feed.toml CHECK_DIR=$(C0_CHECKS)/feed/supply_pin_moved \
	     > $(C0_CHECKS)/feed/supply_pin_moved.log 2>&1; then \
	  echo "tests/cases/feed/supply_pin_moved.sed: passed, but must fail"; exit 1; \
	else echo "tests/cases/feed/supply_pin_moved.sed: failed as it must"; fi
	@rm -f $(C0_CHECKS)/feed/supply_pin_moved.def

# Scan shift through every chain, at C0's chain lengths: the eight clk chains 713 to 715 flops (B1's 688 or 689 and 25
# or 26 of the counters' 201), and the
# ring_clk chain 105 as in B1
C0_CLK_CHAIN_LENGTHS = 713 714 715
C0_RING_CHAIN_LENGTH = 105

# c0_chain_lengths: log of the scan shift
c0_chain_lengths = awk -v lengths='$(C0_CLK_CHAIN_LENGTHS)' -v ring=$(C0_RING_CHAIN_LENGTH) ' \
	  $$1 ~ /^[0-9]+$$/ && $$2 ~ /^(ring_)?clk$$/ { \
	    chains++; wanted = ($$2 == "clk") ? lengths : ring; \
	    if (index(" " wanted " ", " " $$3 " ") == 0) { print "chain " $$1 " on " $$2 " has " $$3 " flops, not " wanted; bad = 1 } } \
	  END { if (chains != 9) { print chains + 0 " chains listed, not 9"; bad = 1 } \
	        if (!bad) print "chain lengths as C0 has them: clk $(C0_CLK_CHAIN_LENGTHS), ring_clk $(C0_RING_CHAIN_LENGTH)"; \
	        exit bad }' $(1)

c0-scan-shift:
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	@mkdir -p $(C0_CHECKS)/scan
	$(SCAN_SHIFT) --work $(C0_CHECKS)/scan $(C0_PNR_DIR)/final.v > $(C0_CHECKS)/scan/shift.log 2>&1; status=$$?; \
	  cat $(C0_CHECKS)/scan/shift.log; exit $$status
	@$(call c0_chain_lengths,$(C0_CHECKS)/scan/shift.log)

# A0's and B0's scan cases and C0's own must fail on C0's netlist, and B1's netlist must fail C0's lengths
C0_SCAN_CASES ?= $(sort $(wildcard tests/cases/scan/*.sed tests/cases/scan_b0/*.sed tests/cases/scan_c0/*.sed))

c0-scan-shift-cases:
	$(call c0_inputs,$(C0_PNR_DIR)/final.v $(B1_PNR_DIR)/final.v $(C0_SCAN_CASES))
	@mkdir -p $(C0_CHECKS)/cases
	@for case in $(C0_SCAN_CASES); do \
	  name=$$(basename $$(dirname $$case))_$$(basename $$case .sed); copy=$(C0_CHECKS)/cases/$$name.v; \
	  sed -f $$case $(C0_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(C0_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(SCAN_SHIFT) --work $(C0_CHECKS)/cases/scan_$$name $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 'fault:' $$copy.log | sed 's/^ *//' | cut -c1-200))"; fi; \
	  rm -f $$copy; \
	done
	@$(SCAN_SHIFT) --work $(C0_CHECKS)/cases/scan_b1 $(B1_PNR_DIR)/final.v > $(C0_CHECKS)/cases/scan_b1.log 2>&1 \
	  || { tail -n 12 $(C0_CHECKS)/cases/scan_b1.log; echo "B1's netlist failed the scan shift itself"; exit 1; }
	@if $(call c0_chain_lengths,$(C0_CHECKS)/cases/scan_b1.log) > $(C0_CHECKS)/cases/scan_b1_lengths.log; then \
	  echo "B1's chain lengths: passed, but must fail"; exit 1; \
	else echo "B1's chain lengths: failed as they must ($$(head -n 1 $(C0_CHECKS)/cases/scan_b1_lengths.log))"; fi

# Unknown values after each reset, on the routed netlist and the RTL
c0-x-reset: c0-rtl
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	$(X_NETLIST) --work $(C0_CHECKS)/xreset --netlist $(C0_PNR_DIR)/final.v
	$(X_RTL) --work $(C0_CHECKS)/xreset_rtl --rtl $(C0_RTL)

C0_XRESET_NETLIST = $(C0_CHECKS)/cases/cell_valid_netlist.v
C0_XRESET_RTL     = $(C0_CHECKS)/cases/rtl/crq_cell_out.sv

c0-x-reset-cases: c0-rtl
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	@mkdir -p $(C0_CHECKS)/cases/rtl
	sed -f tests/cases/xreset/cell_valid_netlist.sed $(C0_PNR_DIR)/final.v > $(C0_XRESET_NETLIST)
	$(call expect_failure,tests/cases/xreset/cell_valid_netlist.sed,$(C0_PNR_DIR)/final.v,$(C0_XRESET_NETLIST),\
	  $(X_NETLIST) --work $(C0_CHECKS)/cases/xreset_netlist --netlist $(C0_XRESET_NETLIST))
	@rm -f $(C0_XRESET_NETLIST)
	sed -f tests/cases/xreset/cell_valid_rtl.sed $(C0_CELL_OUT) > $(C0_XRESET_RTL)
	$(call expect_failure,tests/cases/xreset/cell_valid_rtl.sed,$(C0_CELL_OUT),$(C0_XRESET_RTL),\
	  $(X_RTL) --work $(C0_CHECKS)/cases/xreset_rtl --rtl $(patsubst $(C0_CELL_OUT),$(C0_XRESET_RTL),$(C0_RTL)))

# The cell output stage's unit testbench, on C0's stage and on C0's stage without the fix
C0_UNFIXED_RTL      = $(patsubst $(C0_CELL_OUT),$(C0_CHECKS)/cases/unfixed/crq_cell_out.sv,$(C0_RTL))
C0_UNFIXED_CELL_OUT = $(C0_CHECKS)/cases/unfixed/crq_cell_out.sv

c0-cell-out: c0-rtl
	$(call cell_out_runs,$(C0_CELL_OUT),$(C0_CHECKS)/cell_out,UNIT PASS)

c0-cell-out-cases: $(C0_UNFIXED_CELL_OUT)
	$(call cell_out_runs,$(C0_UNFIXED_CELL_OUT),$(C0_CHECKS)/cases/cell_out_unfixed,UNIT FAIL)

$(C0_UNFIXED_CELL_OUT): c0-rtl
	@mkdir -p $(@D)
	@cp $(C0_CELL_OUT) $@
	@patch -R --fuzz=0 --no-backup-if-mismatch -d $(@D) $(@F) < $(B1_FIX) > $(@D)/patch.log \
	  || { cat $(@D)/patch.log; echo "$(B1_FIX) does not come off C0's stage"; rm -f $@; exit 1; }

# Core reset at the cell port, on C0's RTL and routed netlist
c0-cell-port-reset: c0-rtl
	$(call c0_inputs,$(C0_PNR_DIR)/final.v)
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)' --work $(C0_CHECKS)/cell_port/rtl --expect pass --rtl $(C0_RTL)
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_NETLIST_OPTIONS)' --work $(C0_CHECKS)/cell_port/netlist --expect pass \
	  --netlist $(C0_PNR_DIR)/final.v

# A0's RTL, C0's RTL without the fix and B0's routed netlist must fail, in group (a) at least
c0-cell-port-reset-cases: $(C0_UNFIXED_CELL_OUT)
	$(call c0_inputs,$(B0_PNR_DIR)/final.v)
	@$(MAKE) --no-print-directory cell-port-reset-cases CELL_PORT_WORK=$(C0_CHECKS)/cell_port
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)' --work $(C0_CHECKS)/cell_port/cases_unfixed --expect fail \
	  --failing a --rtl $(C0_UNFIXED_RTL)
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_NETLIST_OPTIONS)' --work $(C0_CHECKS)/cell_port/cases_b0_netlist \
	  --expect fail --failing a --netlist $(B0_PNR_DIR)/final.v

# Spare use of each change against A0, and B1's bad cases and C0's own on C0's netlist
C0_SPARE_CASES ?= $(sort $(wildcard tests/cases/spares_b1/*.sed tests/cases/spares_c0/*.sed))

c0-spares:
	$(call c0_inputs,$(PNR_DIR)/final.v $(C0_PNR_DIR)/final.v)
	@mkdir -p $(C0_CHECKS)
	@$(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $(C0_PNR_DIR)/final.v > $(C0_CHECKS)/spares.txt; status=$$?; \
	  cat $(C0_CHECKS)/spares.txt; exit $$status

c0-spares-cases:
	$(call c0_inputs,$(PNR_DIR)/final.v $(C0_PNR_DIR)/final.v)
	@mkdir -p $(C0_CHECKS)/spares_cases
	@test -n "$(C0_SPARE_CASES)" || { echo "c0-spares-cases: no cases"; exit 1; }
	@for case in $(C0_SPARE_CASES); do \
	  copy=$(C0_CHECKS)/spares_cases/$$(basename $$case .sed).v; \
	  sed -f $$case $(C0_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(C0_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 '^FAIL' $$copy.log))"; fi; \
	  rm -f $$copy; \
	done

# Masks of B1 and C0 on every layer, for the record: the layers that changed and the area that the changes
# cover. A difference is what the ECO is for, so only a comparison that cannot be made fails.
C0_MASKS_DIR    = $(C0_CHECKS)/masks
C0_MASKS_A     ?= $(B1_BUILD)/final/crq.gds
C0_MASKS_B     ?= $(C0_BUILD)/final/crq.gds
C0_MASKS_REPORT = $(C0_MASKS_DIR)/compare.txt

c0-masks:
	$(call c0_inputs,$(C0_MASKS_A) $(C0_MASKS_B))
	@mkdir -p $(dir $(C0_MASKS_REPORT))
	@$(KLAYOUT_PYTHON) scripts/compare_masks.py --top crq --every-layer --threads $(MASKS_THREADS) $(C0_MASKS_A) \
	  $(C0_MASKS_B) > $(C0_MASKS_REPORT) 2>&1; status=$$?; cat $(C0_MASKS_REPORT); test $$status -le 1

# B1 against itself must report no change, against a copy with one M2 shape moved that M2 alone changed, and
# a cut-off copy must fail the target
C0_MASK_CASES = $(C0_MASKS_DIR)/cases

c0-masks-cases:
	$(call c0_inputs,$(C0_MASKS_A))
	@mkdir -p $(C0_MASK_CASES)
	@$(KLAYOUT_PYTHON) tests/cases/masks/make_cases.py $(C0_MASKS_A) $(C0_MASK_CASES) > $(C0_MASK_CASES)/make_cases.log \
	  || { cat $(C0_MASK_CASES)/make_cases.log; echo "c0-masks-cases: the copies were not written"; exit 1; }
	@$(MAKE) --no-print-directory c0-masks C0_MASKS_B=$(C0_MASKS_A) C0_MASKS_REPORT=$(C0_MASK_CASES)/same.txt \
	  > /dev/null || { echo "B1 against itself: the comparison failed"; exit 1; }
	@grep -qx 'no layer changed' $(C0_MASK_CASES)/same.txt \
	  || { echo "B1 against itself: a change reported, see $(C0_MASK_CASES)/same.txt"; exit 1; }
	@echo "B1 against itself: no layer changed, as it must"
	@$(MAKE) --no-print-directory c0-masks C0_MASKS_B=$(C0_MASK_CASES)/m2_moved.gds \
	  C0_MASKS_REPORT=$(C0_MASK_CASES)/m2_moved.txt > /dev/null || { echo "m2_moved: the comparison failed"; exit 1; }
	@grep -qx '1 layer changed: M2' $(C0_MASK_CASES)/m2_moved.txt \
	  || { grep -E 'changed|touched' $(C0_MASK_CASES)/m2_moved.txt; echo "m2_moved: not reported as M2 alone"; exit 1; }
	@echo "m2_moved: $$(grep '^area touched' $(C0_MASK_CASES)/m2_moved.txt | cut -d, -f1), M2 alone, as it must"
	@if $(MAKE) --no-print-directory c0-masks C0_MASKS_B=$(C0_MASK_CASES)/cut_off.gds \
	     C0_MASKS_REPORT=$(C0_MASK_CASES)/cut_off.txt > /dev/null 2>&1; then \
	  echo "cut_off: passed, but must fail"; exit 1; \
	else echo "cut_off: failed as it must ($$(head -n 1 $(C0_MASK_CASES)/cut_off.txt | cut -c1-120))"; fi
	@rm -f $(C0_MASK_CASES)/*.gds

# Records of the ECO: the added cells over the layout, and the clock latency of the added flops at each corner
.PHONY: c0-picture c0-sink-latency c0-sink-latency-case

c0-picture: $(C0_PNR_DIR)/final.def
	@mkdir -p runs/images
	$(PYTHON) scripts/added_cells_picture.py $(B1_PNR_DIR)/final.def $(C0_PNR_DIR)/final.def -o runs/images/c0_added_cells.png

C0_SINK_LATENCY = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SETTINGS=flow/crq/setup.tcl SINK_DB=$(C0_PNR_DIR)/6_final.odb \
                  SINK_SPEF=$(C0_PNR_DIR)/final.spef SINK_SDC=$(SDC) THREADS=$(THREADS)

c0-sink-latency: $(C0_PNR_DIR)/6_final.odb
	@$(C0_SINK_LATENCY) SINK_CELLS=$(C0_PNR_DIR)/c0_cells.txt $(PNR) scripts/sink_latency.tcl \
	  > $(C0_BUILD)/sink_latency.log 2>&1; status=$$?; grep -E '^(Latency|FAIL)' $(C0_BUILD)/sink_latency.log; \
	  exit $$status

# A list of added cells that names none must fail
c0-sink-latency-case: $(C0_PNR_DIR)/6_final.odb
	@: > $(C0_BUILD)/sink_latency_empty.txt
	@if $(C0_SINK_LATENCY) SINK_CELLS=$(C0_BUILD)/sink_latency_empty.txt $(PNR) scripts/sink_latency.tcl \
	     > $(C0_BUILD)/sink_latency_case.log 2>&1; then echo "an empty list passed, but must fail"; exit 1; \
	  else echo "an empty list fails as it must: $$(grep -m 1 '^FAIL' $(C0_BUILD)/sink_latency_case.log)"; fi

# The testbench alone, as sign-off runs it, for C0's lane of CI: it needs C0's RTL only
.PHONY: c0-function-bench
c0-function-bench: c0-rtl
	@$(C0_MAKE) function-bench
