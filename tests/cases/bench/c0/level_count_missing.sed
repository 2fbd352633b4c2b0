# build/c0/source/rtl/crq_level_counters.sv: +test=cells +seed=9 +revision=C0 must fail with "the level counts add up to [0-9]* and the cells hold"
# LEVEL1_COUNT never counts.
s/if (level_event\[1\]) level1_count <= level1_count + 32'd1;/if (1'b0) level1_count <= level1_count + 32'd1;/
