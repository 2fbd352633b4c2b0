# build/c0/source/rtl/crq_level_counters.sv: +test=ring +seed=4 +revision=C0 must fail with "LEVEL0_COUNT read 0 after [0-9]* on the read before"
# A write to a counter address clears LEVEL0_COUNT.
s/if (level_event\[0\]) level0_count <= level0_count + 32'd1;/if (status_take \&\& register_write) level0_count <= 32'd0; else if (level_event[0]) level0_count <= level0_count + 32'd1;/
