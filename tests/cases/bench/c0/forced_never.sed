# build/c0/source/rtl/crq_level_counters.sv: +test=stalls +seed=3 +revision=C0 must fail with "FORCED_COUNT read 0 at the end, below the"
# FORCED_COUNT never counts.
s/assign forced_event = entry_new && forced_peel;/assign forced_event = 1'b0;/
