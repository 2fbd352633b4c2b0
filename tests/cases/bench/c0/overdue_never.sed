# build/c0/source/rtl/crq_level_counters.sv: +test=ring +seed=4 +revision=C0 must fail with "OVERDUE_COUNT read 0 between edges [0-9]* and [0-9]*, below the"
# OVERDUE_COUNT never counts, though STATUS.overdue was read set.
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (1'b0) overdue_count <= overdue_count + 32'd1;/
