# build/c0/source/rtl/crq_level_counters.sv: +test=core_reset +seed=6 +revision=C0 must fail with "outside ENTRY_COUNT"
# LEVEL0_COUNT counts two for each entry, so the level counts read in mid-traffic pass ENTRY_COUNT.
s/level0_count <= level0_count + 32'd1;/level0_count <= level0_count + 32'd2;/
