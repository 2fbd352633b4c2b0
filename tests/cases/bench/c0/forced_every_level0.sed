# build/c0/source/rtl/crq_level_counters.sv: +test=stalls +seed=3 +revision=C0 must fail with "FORCED_COUNT read [0-9]* at the end, above the"
# FORCED_COUNT counts every entry peeled from level 0, forced or not.
s/assign forced_event = entry_new && forced_peel;/assign forced_event = entry_new \&\& entry_level == 2'd0;/
