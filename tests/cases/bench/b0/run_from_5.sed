# build/b0/source/rtl/crq_scanner.sv: +test=b0_run +seed=21 +revision=B0 must fail with "after only"
# The override comes from a count of 5, so level 0 is let in while higher marks wait and fewer than 13 have passed.
s/assign run_override = level0_seen && run_count >= 4'd13;/assign run_override = level0_seen \&\& run_count >= 4'd5;/
