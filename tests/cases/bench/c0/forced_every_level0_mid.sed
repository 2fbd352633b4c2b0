# build/c0/source/rtl/crq_level_counters.sv: +test=core_reset +seed=6 +revision=C0 must fail with "FORCED_COUNT read [0-9]* between edges [0-9]* and [0-9]*, above the"
# FORCED_COUNT counts every entry peeled from level 0, which the reads in mid-traffic show once the stretch ends.
s/assign forced_event = entry_new && forced_peel;/assign forced_event = entry_new \&\& entry_level == 2'd0;/
