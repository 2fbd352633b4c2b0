# build/c0/source/rtl/crq_level_counters.sv: +test=core_reset +seed=6 +revision=C0 must fail with "LEVEL2_COUNT read [0-9]*, expected"
# LEVEL2_COUNT counts four for each entry, beyond the cells that can be in flight.
s/level2_count <= level2_count + 32'd1;/level2_count <= level2_count + 32'd4;/
