# build/c0/source/rtl/crq_level_counters.sv: +test=b0_overdue +seed=22 +revision=C0 must fail with "between the visits of words"
# OVERDUE_COUNT also counts the register accesses, which come between the sweep's visits.
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (overdue_seen || (access_live \&\& register_read)) overdue_count <= overdue_count + 32'd1;/
