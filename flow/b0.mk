# Revision B0: the patched RTL, its synthesis, the metal-only ECO on the routed A0 database, and its GDS

B0_BUILD    = $(BUILD)/b0
B0_SOURCE   = $(B0_BUILD)/source
B0_PNR_DIR  = $(B0_BUILD)/pnr
B0_PATCHES  = eco/eco1_run_counter.patch eco/eco2_overdue_flag.patch
B0_RTL      = $(addprefix $(B0_SOURCE)/,$(RTL_FILES))
B0_NETLIST  = $(B0_BUILD)/synth/crq.v

.PHONY: b0-rtl b0-synth b0-eco b0-gds b0-spares b0-spares-cases b0-masks b0-masks-cases b0-views b0-own-checks \
        b0-checks b0-own-checks-cases b0-picture

b0-rtl: $(B0_SOURCE)/applied.txt
b0-synth: $(B0_NETLIST)
b0-eco: $(B0_PNR_DIR)/6_final.odb
b0-gds: $(B0_BUILD)/final/crq.gds

# Each patch applies to the A0 RTL on its own, and both together make B0
$(B0_SOURCE)/applied.txt: $(RTL_FILES) $(B0_PATCHES)
	@rm -rf $(B0_SOURCE) && mkdir -p $(B0_SOURCE)
	@cp --parents $(RTL_FILES) $(B0_SOURCE)/
	@for patch in $(B0_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(B0_SOURCE) < $$patch > $(B0_SOURCE)/$$(basename $$patch).log \
	    || { cat $(B0_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply to the A0 RTL"; exit 1; }; \
	done
	@for patch in $(B0_PATCHES); do \
	  rm -rf $(B0_BUILD)/alone && mkdir -p $(B0_BUILD)/alone && cp --parents $(RTL_FILES) $(B0_BUILD)/alone/; \
	  patch -p1 --fuzz=0 --dry-run -d $(B0_BUILD)/alone < $$patch > /dev/null \
	    || { echo "$$patch does not apply to the A0 RTL alone"; exit 1; }; \
	done
	@rm -rf $(B0_BUILD)/alone
	@sha256sum $(B0_PATCHES) $(B0_RTL) > $@
	@echo "B0 RTL: $(words $(B0_PATCHES)) patches applied in $(B0_SOURCE)"

$(B0_NETLIST): $(B0_SOURCE)/applied.txt
	@$(MAKE) --no-print-directory synth BUILD=$(B0_BUILD) RTL_FILES='$(B0_RTL)'

# The ECO reruns when the A0 database, the patched RTL or its own script changes
B0_ECO_INPUTS = $(PNR_DIR)/6_final.odb $(B0_SOURCE)/applied.txt $(SDC) $(wildcard $(dir $(SDC))*.sdc) \
                $(FLOW_SETTINGS) flow/crq/eco_b0.tcl $(FLOW_LIBRARY)

$(B0_PNR_DIR)/6_final.sum: FORCE $(PNR_DIR)/6_final.odb $(B0_SOURCE)/applied.txt
	@mkdir -p $(@D)
	@{ sha1sum $(B0_ECO_INPUTS); echo '$(PNR) $(THREADS) $(PLATFORM_DIR)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(B0_PNR_DIR)/6_final.odb: $(B0_PNR_DIR)/6_final.sum
	@rm -f $@
	@echo "B0 ECO: flow/crq/eco_b0.tcl, log in $(B0_PNR_DIR)/6_final.log"
	@start=$$(date +%s); \
	$(PNR_ENV) PNR_DIR=$(abspath $(B0_PNR_DIR)) ECO_START_DB=$(abspath $(PNR_DIR)/6_final.odb) \
	  ECO_RTL_TOP=$(abspath $(B0_SOURCE)/rtl/crq.sv) $(PNR) flow/crq/eco_b0.tcl > $(B0_PNR_DIR)/6_final.log 2>&1; \
	status=$$?; \
	grep -E '^(ECO|Routing|Timing|FAIL|STAGE FAILED|Error)' $(B0_PNR_DIR)/6_final.log; \
	echo "B0 ECO: exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 -a -f $@

$(B0_PNR_DIR)/final.def $(B0_PNR_DIR)/final.v: $(B0_PNR_DIR)/6_final.odb ;

$(B0_BUILD)/final/crq.gds: $(B0_PNR_DIR)/6_final.odb scripts/merge_gds.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) scripts/merge_gds.py $(B0_PNR_DIR)/final.def $@ \
	  > $(B0_BUILD)/final/merge_gds.log 2>&1 || { tail -n 20 $(B0_BUILD)/final/merge_gds.log; rm -f $@; exit 1; }
	@grep '^GDS' $(B0_BUILD)/final/merge_gds.log

# Spare use of each change, from the A0 and B0 netlists; each bad case must fail
b0-spares: $(B0_PNR_DIR)/final.v
	@$(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $(B0_PNR_DIR)/final.v > $(B0_BUILD)/spares.txt; status=$$?; \
	  cat $(B0_BUILD)/spares.txt; exit $$status

b0-spares-cases: $(B0_PNR_DIR)/final.v
	@mkdir -p $(B0_BUILD)/spares_cases
	@for case in tests/cases/spares/*.sed; do \
	  copy=$(B0_BUILD)/spares_cases/$$(basename $$case .sed).v; \
	  sed -f $$case $(B0_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(B0_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/count_spares.py $(PNR_DIR)/final.v $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 '^FAIL' $$copy.log))"; fi; \
	done

# Masks of A0 and B0 on M1 and every layer beneath it
MASKS_THREADS ?= 4
MASKS_DIR      = $(B0_BUILD)/masks

b0-masks: $(BUILD)/final/crq.gds $(B0_BUILD)/final/crq.gds
	@mkdir -p $(MASKS_DIR)
	@$(KLAYOUT_PYTHON) scripts/compare_masks.py --top crq --threads $(MASKS_THREADS) $(BUILD)/final/crq.gds \
	  $(B0_BUILD)/final/crq.gds > $(MASKS_DIR)/compare.txt 2>&1; status=$$?; cat $(MASKS_DIR)/compare.txt; exit $$status

# Faulty copies of the A0 GDS, written at test time: each must give its own verdict
b0-masks-cases: $(BUILD)/final/crq.gds
	KLAYOUT_PYTHON='$(KLAYOUT_PYTHON)' MASKS_THREADS=$(MASKS_THREADS) \
	  sh tests/cases/masks/run_cases.sh $(BUILD)/final/crq.gds $(MASKS_DIR)/cases

# Hand-off views and the own checks of the B0 netlist
b0-views: $(B0_PNR_DIR)/6_final.odb $(B0_BUILD)/final/crq.gds
	@$(MAKE) --no-print-directory views PNR_DIR=$(B0_PNR_DIR) VIEWS_DIR=$(B0_BUILD)/views

# The scripts run directly, since the A0 targets would take B0's RTL for A0's synthesis
b0-own-checks: $(B0_PNR_DIR)/final.v $(B0_SOURCE)/applied.txt
	$(SCAN_SHIFT) --work $(B0_BUILD)/checks/scan $(B0_PNR_DIR)/final.v
	$(X_NETLIST) --work $(B0_BUILD)/checks/xreset --netlist $(B0_PNR_DIR)/final.v
	$(X_RTL) --work $(B0_BUILD)/checks/xreset_rtl --rtl $(B0_RTL)

b0-checks: b0-spares b0-spares-cases b0-masks b0-masks-cases b0-own-checks b0-own-checks-cases

# Each bad case of the B0 scan structure must fail the scan check
b0-own-checks-cases: $(B0_PNR_DIR)/final.v
	@mkdir -p $(B0_BUILD)/checks/cases
	@for case in tests/cases/scan_b0/*.sed; do \
	  name=$$(basename $$case .sed); copy=$(B0_BUILD)/checks/cases/$$name.v; \
	  sed -f $$case $(B0_PNR_DIR)/final.v > $$copy; \
	  if cmp -s $$copy $(B0_PNR_DIR)/final.v; then echo "$$case: changed nothing"; exit 1; fi; \
	  if $(SCAN_SHIFT) --work $(B0_BUILD)/checks/cases/scan_$$name $$copy > $$copy.log 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  else echo "$$case: failed as it must ($$(grep -m 1 'fault:' $$copy.log | sed 's/^ *//'))"; fi; \
	done

# Picture of B0's changed nets over the register files, for its ECO record
b0-picture: $(B0_PNR_DIR)/final.def
	@mkdir -p runs/images
	$(PYTHON) scripts/eco_picture.py $(PNR_DIR)/final.def $(B0_PNR_DIR)/final.def --macro-size 8.36 33.6 \
	  -o runs/images/b0_eco_nets.png
