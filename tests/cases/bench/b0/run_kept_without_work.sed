# build/b0/source/rtl/crq_scanner.sv: +test=b0_run +seed=21 +revision=B0 must fail with "after only"
# The counter is not cleared when level 0 loses its work, so a run that starts with new work is cut short.
s/assign run_clear = reset_core || !level0_seen || (peel_seen && entry_level == 2'd0);/assign run_clear = reset_core || (peel_seen \&\& entry_level == 2'd0);/
