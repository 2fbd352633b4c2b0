# build/c0/source/rtl/crq_level_counters.sv: +test=stalls +seed=3 +revision=C0 must fail with "OVERDUE_COUNT read [0-9]* between edges [0-9]* and [0-9]*, above the 0 events"
# OVERDUE_COUNT counts entries peeled, before any queue can be two epochs old.
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (entry_new) overdue_count <= overdue_count + 32'd1;/
