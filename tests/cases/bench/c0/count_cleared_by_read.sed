# build/c0/source/rtl/crq_level_counters.sv: +test=core_reset +seed=6 +revision=C0 must fail with "LEVEL0_COUNT read [0-9]* after [0-9]* on the read before"
# A read of any counter clears LEVEL0_COUNT.
s/if (level_event\[0\]) level0_count <= level0_count + 32'd1;/if (read_take) level0_count <= 32'd0; else if (level_event[0]) level0_count <= level0_count + 32'd1;/
