# Compact derivative: A0's design synthesized and laid out anew in the next chip's slot
#
# make compact-TARGET runs TARGET of the layout flow, its checks and views in build/compact, with the
# derivative's layout settings, floorplan targets, feed points and sign-off configuration.

COMPACT_BUILD = $(BUILD)/compact
COMPACT_MAKE  = $(MAKE) --no-print-directory BUILD=$(COMPACT_BUILD) LAYOUT=compact \
                FEED_CONFIG=signoff/crq_compact_feed.toml SIGNOFF_CONFIG=signoff/crq_compact.toml \
                PICTURE_STEM=crq_compact FLOORPLAN_EDITS='$(wildcard tests/cases/floorplan_compact/*.sed)'

COMPACT_OWN_CHECKS = $(OWN_CHECKS) check-floorplan-edits

.PHONY: compact compact-own-checks

compact: compact-gds

compact-own-checks:
	@$(COMPACT_MAKE) $(COMPACT_OWN_CHECKS)

compact-%:
	@$(COMPACT_MAKE) $*
