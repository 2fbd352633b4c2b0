# build/c0/source/rtl/crq_level_counters.sv: +test=stalls +seed=3 +revision=C0 must fail with "above LEVEL0_COUNT"
# FORCED_COUNT counts every entry peeled.
s/assign forced_event = entry_new && forced_peel;/assign forced_event = entry_new;/
