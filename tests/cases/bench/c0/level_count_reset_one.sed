# build/c0/source/rtl/crq_level_counters.sv: +test=core_reset +seed=6 +revision=C0 must fail with "LEVEL1_COUNT read 1 after a core reset with no cell since"
# A core reset leaves LEVEL1_COUNT at 1.
s/level1_count <= 32'd0;/level1_count <= 32'd1;/
