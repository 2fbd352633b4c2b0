# build/b0/source/rtl/crq_scanner.sv: +test=b0_run +seed=21 +revision=B0 must fail with "in a row from levels 1 to 3"
# The override waits for a count of 14, so 16 entries from higher levels pass in a row.
s/assign run_override = level0_seen && run_count >= 4'd13;/assign run_override = level0_seen \&\& run_count >= 4'd14;/
