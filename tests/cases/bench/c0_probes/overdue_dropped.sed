# build/c0/source/rtl/crq_level_counters.sv: +test=random +seed=10 +revision=C0 must fail with "OVERDUE_COUNT holds [0-9]* after edge [0-9]*, where the probes count"
# OVERDUE_COUNT drops a find that comes on an edge on which the packer takes an entry.
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (overdue_seen \&\& !entry_packed) overdue_count <= overdue_count + 32'd1;/
