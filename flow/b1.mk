# Revision B1: B0 with the cell output stage's reset fix, a metal-only ECO on the routed B0 database
#
# make b1-TARGET runs TARGET in build/b1 with B1's RTL, netlist, testbench configuration and sign-off
# configuration. The ECO's results are never rebuilt by the A0 flow there.

B1_BUILD    = $(BUILD)/b1
B1_SOURCE   = $(B1_BUILD)/source
B1_PNR_DIR  = $(B1_BUILD)/pnr
B1_FIX      = eco/eco3_cell_out_reset.patch
B1_PATCHES  = $(B0_PATCHES) $(B1_FIX)
B1_RTL      = $(addprefix $(B1_SOURCE)/,$(RTL_FILES))
B1_NETLIST  = $(B1_BUILD)/synth/crq.v
B1_CELL_OUT = $(B1_SOURCE)/rtl/crq_cell_out.sv

.PHONY: b1-rtl b1-synth b1-eco b1-gds b1-spares b1-spares-cases b1-masks b1-masks-cases b1-views b1-equiv \
        b1-equiv-case b1-cell-port-reset b1-bench b1-own-checks b1-own-checks-cases b1-checks b1-picture

b1-rtl: $(B1_SOURCE)/applied.txt
b1-synth: $(B1_NETLIST)
b1-eco: $(B1_PNR_DIR)/6_final.odb
b1-gds: $(B1_BUILD)/final/crq.gds

# Any other target, with the ECO's results marked as made so that the A0 flow never runs in build/b1
B1_MAKE = $(MAKE) --no-print-directory BUILD=$(B1_BUILD) RTL_FILES='$(B1_RTL)' TB_DESIGN=design_b1.json \
          TB_RTL='$(B1_RTL)' TB_OWN_RUNS='$(TB_B0_OWN_RUNS)' SIGNOFF_CONFIG=signoff/crq_b1.toml EQUIV_NETLIST=$(B1_PNR_DIR)/final.v \
          $(foreach file,6_final.odb final.odb final.def final.v final.spef,-o $(B1_PNR_DIR)/$(file))

# B0's patches and the grade's fix, in that order; the fix must apply to B0's RTL as it stands
$(B1_SOURCE)/applied.txt: $(RTL_FILES) $(B1_PATCHES)
	@rm -rf $(B1_SOURCE) && mkdir -p $(B1_SOURCE)
	@cp --parents $(RTL_FILES) $(B1_SOURCE)/
	@for patch in $(B1_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B1_SOURCE) < $$patch > $(B1_SOURCE)/$$(basename $$patch).log \
	    || { cat $(B1_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply to the B0 RTL"; exit 1; }; \
	done
	@sha256sum $(B1_PATCHES) $(B1_RTL) > $@
	@echo "B1 RTL: $(words $(B1_PATCHES)) patches applied in $(B1_SOURCE)"

$(B1_NETLIST): $(B1_SOURCE)/applied.txt
	@$(MAKE) --no-print-directory synth BUILD=$(B1_BUILD) RTL_FILES='$(B1_RTL)'

# The ECO reruns when B0's database, the patched RTL or its own script changes
B1_ECO_INPUTS = $(B0_PNR_DIR)/6_final.odb $(B0_PNR_DIR)/final.spef $(B1_SOURCE)/applied.txt $(SDC) \
                $(wildcard $(dir $(SDC))*.sdc) $(FLOW_SETTINGS) flow/crq/eco_b1.tcl $(FLOW_LIBRARY)

$(B1_PNR_DIR)/6_final.sum: FORCE $(B0_PNR_DIR)/6_final.odb $(B1_SOURCE)/applied.txt
	@mkdir -p $(@D)
	@{ sha1sum $(B1_ECO_INPUTS); echo '$(PNR) $(THREADS) $(PLATFORM_DIR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B1_PNR_DIR)/6_final.odb: $(B1_PNR_DIR)/6_final.sum
	@rm -f $@
	@echo "B1 ECO: flow/crq/eco_b1.tcl, log in $(B1_PNR_DIR)/6_final.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DIR=$(abspath $(B1_PNR_DIR)) ECO_START_DB=$(abspath $(B0_PNR_DIR)/6_final.odb) \
	  ECO_START_SPEF=$(abspath $(B0_PNR_DIR)/final.spef) $(PNR) flow/crq/eco_b1.tcl > $(B1_PNR_DIR)/6_final.log 2>&1; \
	status=$$?; \
	grep -E '^(ECO|Routing|Timing|Cells|FAIL|STAGE FAILED|Error)' $(B1_PNR_DIR)/6_final.log; \
	echo "B1 ECO: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@

$(B1_PNR_DIR)/final.def $(B1_PNR_DIR)/final.v $(B1_PNR_DIR)/final.spef: $(B1_PNR_DIR)/6_final.odb ;

$(B1_BUILD)/final/crq.gds: $(B1_PNR_DIR)/6_final.odb scripts/merge_gds.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $(B1_PNR_DIR)/final.def $@ \
	  > $(B1_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(B1_BUILD)/final/merge_gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(B1_BUILD)/final/merge_gds.log

# Spare use of each change against A0: B0's changes 1 and 2 and the fix, change 3. Each bad case must fail.
b1-spares: $(B1_PNR_DIR)/final.v
	@$(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $(B1_PNR_DIR)/final.v > $(B1_BUILD)/spares.txt; status=$$?; \
	  cat $(B1_BUILD)/spares.txt; exit $$status

b1-spares-cases: $(B1_PNR_DIR)/final.v
	@mkdir -p $(B1_BUILD)/spares_cases
	@test -n "$(wildcard tests/cases/spares_b1/*.sed)" || { echo "b1-spares-cases: no cases"; exit 1; }
	@for case in tests/cases/spares_b1/*.sed; do \
	  copy=$(B1_BUILD)/spares_cases/$$(basename $$case .sed).v; \
	  sed -f $$case $(B1_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(B1_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 '^FAIL' $$copy.log))"; fi; \
	done

# Masks of A0 and B1 on M1 and every layer beneath it, and faulty copies of B1's GDS
B1_MASKS_DIR = $(B1_BUILD)/masks

b1-masks: $(BUILD)/final/crq.gds $(B1_BUILD)/final/crq.gds
	@mkdir -p $(B1_MASKS_DIR)
	@$(KLAYOUT_PYTHON) scripts/compare_masks.py --top crq --threads $(MASKS_THREADS) $(BUILD)/final/crq.gds \
	  $(B1_BUILD)/final/crq.gds > $(B1_MASKS_DIR)/compare.txt 2>&1; status=$$?; cat $(B1_MASKS_DIR)/compare.txt; \
	  exit $$status

b1-masks-cases: $(B1_BUILD)/final/crq.gds
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' MASKS_THREADS=$(MASKS_THREADS) \
	  sh tests/cases/masks/run_cases.sh $(B1_BUILD)/final/crq.gds $(B1_MASKS_DIR)/cases

b1-views: $(B1_PNR_DIR)/6_final.odb $(B1_BUILD)/final/crq.gds
	@$(MAKE) --no-print-directory views PNR_DIR=$(B1_PNR_DIR) VIEWS_DIR=$(B1_BUILD)/views

# B1's routed netlist against B1's patched RTL
b1-equiv: $(B1_PNR_DIR)/final.v $(B1_NETLIST)
	@$(B1_MAKE) equiv

# The locked testbench in design_b1.json: B0's runs on B1's RTL, with B0's own runs beside them
b1-bench: b1-rtl
	@$(B1_MAKE) bench

# Own checks as B0 has them, the cell output stage's unit testbench and the directed core reset test at the
# cell port. The scripts run directly, since the A0 targets would take B1's RTL for A0's synthesis.
b1-own-checks: $(B1_PNR_DIR)/final.v b1-rtl
	$(SCAN_SHIFT) --work $(B1_BUILD)/checks/scan $(B1_PNR_DIR)/final.v
	$(X_NETLIST) --work $(B1_BUILD)/checks/xreset --netlist $(B1_PNR_DIR)/final.v
	$(X_RTL) --work $(B1_BUILD)/checks/xreset_rtl --rtl $(B1_RTL)
	$(call cell_out_runs,$(B1_CELL_OUT),$(B1_BUILD)/checks/cell_out,UNIT PASS)
	@$(MAKE) --no-print-directory cell-port-reset CELL_PORT_RTL='$(B1_RTL)' CELL_PORT_WORK=$(B1_BUILD)/checks/cell_port
	@$(MAKE) --no-print-directory cell-port-reset-netlist CELL_PORT_NETLIST=$(B1_PNR_DIR)/final.v \
	  CELL_PORT_WORK=$(B1_BUILD)/checks/cell_port

# Each bad case of the B0 scan structure must fail on B1 too, and the directed test must fail on A0's RTL
b1-own-checks-cases: $(B1_PNR_DIR)/final.v $(B0_PNR_DIR)/final.v b0-rtl
	@mkdir -p $(B1_BUILD)/checks/cases
	@for case in tests/cases/scan_b0/*.sed; do \
	  name=$$(basename $$case .sed); copy=$(B1_BUILD)/checks/cases/$$name.v; \
	  sed -f $$case $(B1_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(B1_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(SCAN_SHIFT) --work $(B1_BUILD)/checks/cases/scan_$$name $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 'fault:' $$copy.log | sed 's/^ *//'))"; fi; \
	done
	@$(MAKE) --no-print-directory cell-port-reset-cases CELL_PORT_WORK=$(B1_BUILD)/checks/cell_port
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_RTL_OPTIONS)' --work $(B1_BUILD)/checks/cell_port/cases_b0 --expect fail \
	  --failing a --rtl $(B0_RTL)
	$(CELL_PORT_RESET) --sim '$(SIM) $(SIM_NETLIST_OPTIONS)' --work $(B1_BUILD)/checks/cell_port/cases_b0_netlist \
	  --expect fail --failing a --netlist $(B0_PNR_DIR)/final.v

# B0's routed netlist must not prove equal to B1's RTL
b1-equiv-case: $(B0_PNR_DIR)/final.v $(B1_NETLIST)
	@$(B1_MAKE) equiv-differs EQUIV_NETLIST=$(B0_PNR_DIR)/final.v EQUIV_DIR=$(B1_BUILD)/equiv_b0

# The directed core reset test on B1's RTL alone, for CI
b1-cell-port-reset: b1-rtl
	@$(MAKE) --no-print-directory cell-port-reset CELL_PORT_RTL='$(B1_RTL)' CELL_PORT_WORK=$(B1_BUILD)/checks/cell_port

b1-checks: b1-spares b1-spares-cases b1-masks b1-masks-cases b1-equiv b1-equiv-case b1-own-checks b1-own-checks-cases

# Picture of B1's changed nets, for its ECO record
b1-picture: $(B1_PNR_DIR)/final.def
	@mkdir -p runs/images
	$(PYTHON) scripts/eco_picture.py $(B0_PNR_DIR)/final.def $(B1_PNR_DIR)/final.def --macro-size 8.36 33.6 \
	  -o runs/images/b1_eco_nets.png

b1-%: b1-rtl $(B1_PNR_DIR)/6_final.odb
	@$(B1_MAKE) $*
