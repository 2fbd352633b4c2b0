# 12K derivative: B1's function for a slice of 12,288 queues, with 20 register files of two sizes
#
# make 12k-TARGET runs TARGET of synthesis, the layout flow, its checks, testbench and views in build/12k,
# with the derivative's RTL, register files, layout settings, floorplan targets, feed points, testbench
# configuration and sign-off configuration.

K12_BUILD   = $(BUILD)/12k
K12_SOURCE  = $(K12_BUILD)/source
K12_PATCH   = derivatives/queues_12k.patch
K12_PATCHES = $(B1_PATCHES) $(K12_PATCH)
K12_RTL     = $(addprefix $(K12_SOURCE)/,$(RTL_FILES))
K12_MACROS  = fakeregfile_128x64 fakeregfile_64x64

# Testbench runs at 12,288 queues beyond design_12k.json's twelve: the own runs of A0 and B0, and the random
# run of seed 10, which gives its place in design_12k.json to the out-of-range run. The probes name every
# state bank, so they are told the bank count.
K12_OWN_RUNS = +test=starve +seed=12 +revision=B0 +queues=12288; +test=replay +seed=7 +revision=B0 +queues=12288; \
               +test=random +seed=11 +revision=B0 +queues=12288; +test=random +seed=10 +revision=B0 +queues=12288
K12_PROBE_RUNS = +test=b0_run +seed=21 +revision=B0 +queues=12288; +test=b0_overdue +seed=22 +revision=B0 +queues=12288; \
                 +test=queue_range +seed=23 +revision=B0 +queues=12288

K12_MAKE = $(MAKE) --no-print-directory BUILD=$(K12_BUILD) LAYOUT=12k RTL_FILES='$(K12_RTL)' \
           MACRO_MASTERS='$(K12_MACROS)' TB_MACRO_MODELS='$(foreach macro,$(K12_MACROS),macros/$(macro).sv)' \
           TB_DESIGN=design_12k.json TB_RTL='$(K12_RTL)' TB_OWN_RUNS='$(K12_OWN_RUNS)' \
           TB_DEFINES='+define+CRQ_PROBES +define+CRQ_STATE_BANKS=12' \
           TB_A0_PROBE_RUNS='$(K12_OWN_RUNS); +test=stalls +seed=3 +revision=B0 +queues=12288' \
           TB_B0_JSON=design_12k.json TB_B0_RTL='$(K12_RTL)' TB_B0_OWN_RUNS='$(K12_OWN_RUNS)' \
           TB_B0_PROBE_RUNS='$(K12_PROBE_RUNS)' \
           FEED_CONFIG=signoff/crq_12k_feed.toml SIGNOFF_CONFIG=signoff/crq_12k.toml PICTURE_STEM=crq_12k \
           FLOORPLAN_EDITS='$(wildcard tests/cases/floorplan_12k/*.sed)'

K12_OWN_CHECKS = $(OWN_CHECKS) check-floorplan-edits cell-out-check cell-out-check-cases cell-port-reset \
                 cell-port-reset-netlist

.PHONY: 12k 12k-rtl 12k-own-checks 12k-bench-probes

12k: 12k-gds

# B1's RTL with the queue count patch, in a copy
12k-rtl: $(K12_SOURCE)/applied.txt

$(K12_SOURCE)/applied.txt: $(RTL_FILES) $(K12_PATCHES)
	@rm -rf $(K12_SOURCE) && mkdir -p $(K12_SOURCE)
	@cp --parents $(RTL_FILES) $(K12_SOURCE)/
	@for patch in $(K12_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(K12_SOURCE) < $$patch > $(K12_SOURCE)/$$(basename $$patch).log \
	    || { cat $(K12_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; \
	done
	@sha256sum $(K12_PATCHES) $(K12_RTL) > $@
	@echo "12K derivative RTL: $(words $(K12_PATCHES)) patches applied in $(K12_SOURCE)"

12k-own-checks: 12k-rtl
	@$(K12_MAKE) $(K12_OWN_CHECKS)

# The probe runs' target also copies B0's RTL, which must start from A0's files
12k-bench-probes: 12k-rtl
	@$(K12_MAKE) RTL_FILES='$(RTL_FILES)' bench-probes

12k-%: 12k-rtl
	@$(K12_MAKE) $*
