# build/c0/source/rtl/crq_level_counters.sv: +test=stalls +seed=3 +revision=C0 must fail with "LEVEL3_COUNT read [0-9]* at the end"
# LEVEL3_COUNT counts the entries of level 2 as well.
s/if (level_event\[3\]) level3_count <= level3_count + 32'd1;/if (level_event[3] || level_event[2]) level3_count <= level3_count + 32'd1;/
