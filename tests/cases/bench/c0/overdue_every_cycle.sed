# build/c0/source/rtl/crq_level_counters.sv: +test=random +seed=10 +revision=C0 must fail with "OVERDUE_COUNT read [0-9]* between edges [0-9]* and [0-9]*, above the [1-9][0-9]* events"
# OVERDUE_COUNT counts every cycle, more than the sweep has slots.
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (1'b1) overdue_count <= overdue_count + 32'd1;/
