# Terabit grade: C0's function in A0's slot at an 888 ps core clock
#
# make terabit-TARGET runs TARGET of synthesis, the layout flow, its checks, testbench and views in build/terabit,
# with the grade's RTL, constraint file, layout settings, floorplan targets and sign-off configuration.
# Synthesis settings and feed points are A0's.

TERABIT_BUILD   = $(BUILD)/terabit
TERABIT_SDC     = constraints/crq_terabit_func.sdc
TERABIT_SOURCE  = $(TERABIT_BUILD)/source
TERABIT_CHANGES = $(sort $(wildcard derivatives/terabit_*.patch))
TERABIT_PATCHES = $(C0_PATCHES) $(TERABIT_CHANGES)
TERABIT_RTL     = $(addprefix $(TERABIT_SOURCE)/,$(sort $(RTL_FILES) $(C0_MODULE)))

# The testbench runs at the grade's period unless told otherwise
TERABIT_TB_PERIOD ?= 0.888

TERABIT_MAKE = $(MAKE) --no-print-directory BUILD=$(TERABIT_BUILD) LAYOUT=terabit \
               RTL_FILES='$(TERABIT_RTL)' SDC=$(TERABIT_SDC) SYNTH_SDC=$(TERABIT_SDC) \
               TB_DESIGN=design_terabit.json TB_RTL='$(TERABIT_RTL)' TB_PERIOD=$(TERABIT_TB_PERIOD) \
               TB_OWN_RUNS='$(TB_C0_OWN_RUNS)' SIGNOFF_CONFIG=signoff/crq_terabit.toml PICTURE_STEM=crq_terabit \
               EQUIV_NETLIST=$(TERABIT_BUILD)/pnr/final.v

TERABIT_OWN_CHECKS = $(OWN_CHECKS) check-pins check-pins-cases cell-out-check cell-out-check-cases cell-port-reset \
                     cell-port-reset-netlist

.PHONY: terabit terabit-rtl terabit-own-checks

terabit: terabit-gds

# The grade's RTL: C0's, with the grade's own changes after the four revisions, in a copy
terabit-rtl: $(TERABIT_SOURCE)/applied.txt

$(TERABIT_SOURCE)/applied.txt: $(RTL_FILES) $(TERABIT_PATCHES)
	@rm -rf $(TERABIT_SOURCE) && mkdir -p $(TERABIT_SOURCE)
	@cp --parents $(RTL_FILES) $(TERABIT_SOURCE)/
	@for patch in $(TERABIT_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(TERABIT_SOURCE) < $$patch > $(TERABIT_SOURCE)/$$(basename $$patch).log \
	    || { cat $(TERABIT_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply"; exit 1; }; \
	done
	@sha256sum $(TERABIT_PATCHES) $(TERABIT_RTL) > $@
	@echo "terabit grade RTL: $(words $(TERABIT_PATCHES)) patches applied in $(TERABIT_SOURCE)"

terabit-own-checks: terabit-rtl
	@$(TERABIT_MAKE) $(TERABIT_OWN_CHECKS)

terabit-%: terabit-rtl
	@$(TERABIT_MAKE) $*
include flow/terabit_bench.mk
