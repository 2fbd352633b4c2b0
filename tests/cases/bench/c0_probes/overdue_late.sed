# build/c0/source/rtl/crq_level_counters.sv: +test=b0_overdue +seed=22 +revision=C0 must fail with "OVERDUE_COUNT holds [0-9]* after edge [0-9]*, where the probes count"
# OVERDUE_COUNT takes each find one edge after the flag sets, which the aimed reads at the ports cannot tell.
s/^  assign entry_new = entry_valid && entry_free_seen;$/&\
\
  logic overdue_late;\
\
  always_ff @(posedge clk) overdue_late <= overdue_seen;/
s/if (overdue_seen) overdue_count <= overdue_count + 32'd1;/if (overdue_late) overdue_count <= overdue_count + 32'd1;/
