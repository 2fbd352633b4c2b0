# 1.0 GHz speed grade: A0's function in A0's slot at a 1,000 ps core clock
#
# make fast-TARGET runs TARGET of synthesis, the layout flow, its checks, testbench and views in build/fast,
# with the grade's RTL, constraint file, layout settings, floorplan targets and sign-off configuration.
# Synthesis settings and feed points are A0's.

FAST_BUILD   = $(BUILD)/fast
FAST_SDC     = constraints/crq_fast_func.sdc
FAST_SOURCE  = $(FAST_BUILD)/source
FAST_PATCHES = eco/eco3_cell_out_reset.patch
FAST_RTL     = $(addprefix $(FAST_SOURCE)/,$(RTL_FILES))

# The testbench runs at the grade's period, and at A0's with FAST_TB_PERIOD=1.111
FAST_TB_PERIOD ?= 1.0

FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) LAYOUT=fast \
            RTL_FILES='$(FAST_RTL)' SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) \
            TB_DESIGN=design_fast.json TB_RTL='$(FAST_RTL)' TB_PERIOD=$(FAST_TB_PERIOD) \
            SIGNOFF_CONFIG=signoff/crq_fast.toml PICTURE_STEM=crq_fast

FAST_OWN_CHECKS = $(OWN_CHECKS) check-pins check-pins-cases cell-out-check cell-out-check-cases cell-port-reset \
                  cell-port-reset-netlist

.PHONY: fast fast-rtl fast-own-checks

fast: fast-gds

# The grade's RTL: A0's with the cell output fix that B1 also applies, in a copy
fast-rtl: $(FAST_SOURCE)/applied.txt

$(FAST_SOURCE)/applied.txt: $(RTL_FILES) $(FAST_PATCHES)
	@rm -rf $(FAST_SOURCE) && mkdir -p $(FAST_SOURCE)
	@cp --parents $(RTL_FILES) $(FAST_SOURCE)/
	@for patch in $(FAST_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch > $(FAST_SOURCE)/$$(basename $$patch).log \
	    || { cat $(FAST_SOURCE)/$$(basename $$patch).log; echo "$$patch does not apply to the A0 RTL"; exit 1; }; \
	done
	@sha256sum $(FAST_PATCHES) $(FAST_RTL) > $@
	@echo "1.0 GHz grade RTL: $(words $(FAST_PATCHES)) patches applied in $(FAST_SOURCE)"

fast-own-checks: fast-rtl
	@$(FAST_MAKE) $(FAST_OWN_CHECKS)

fast-%: fast-rtl
	@$(FAST_MAKE) $*
