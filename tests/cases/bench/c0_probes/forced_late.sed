# build/c0/source/rtl/crq_level_counters.sv: +test=b0_run +seed=21 +revision=C0 must fail with "FORCED_COUNT holds [0-9]* after edge [0-9]*, where the probes count"
# FORCED_COUNT counts each forced entry one edge late, which no read at the ports can tell.
s/^  assign forced_event = entry_new && forced_peel;$/  logic forced_late;\
\
  always_ff @(posedge clk) forced_late <= entry_new \&\& forced_peel;\
\
  assign forced_event = forced_late;/
