# build/b0/source/rtl/crq_scanner.sv: +test=b0_run +seed=21 +revision=B0 must fail with "after only"
# An entry from level 0 does not clear the counter, so the next run is cut short.
s/assign run_clear = reset_core || !level0_seen || (peel_seen && entry_level == 2'd0);/assign run_clear = reset_core || !level0_seen;/
