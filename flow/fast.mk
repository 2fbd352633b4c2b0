# 1.0 GHz speed grade: A0's function in A0's slot at a 1,000 ps core clock
#
# make fast-TARGET runs TARGET of synthesis, the layout flow, its checks and views in build/fast, with the
# grade's constraint file, layout settings, floorplan targets and sign-off configuration. Synthesis settings
# and feed points are A0's, since only the period and the flow's results differ.

FAST_BUILD = $(BUILD)/fast
FAST_SDC   = constraints/crq_fast_func.sdc
FAST_MAKE  = $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) LAYOUT=fast \
             SDC=$(FAST_SDC) SYNTH_SDC=$(FAST_SDC) TB_PERIOD=1.0 \
             SIGNOFF_CONFIG=signoff/crq_fast.toml PICTURE_STEM=crq_fast

FAST_OWN_CHECKS = $(OWN_CHECKS) check-pins check-pins-cases

.PHONY: fast fast-own-checks

fast: fast-gds

fast-own-checks:
	@$(FAST_MAKE) $(FAST_OWN_CHECKS)

fast-%:
	@$(FAST_MAKE) $*
