# build/c0/source/rtl/crq_level_counters.sv: +test=b0_overdue +seed=22 +revision=C0 must fail with "over the sweep's visit of word"
# OVERDUE_COUNT counts two for each overdue sweep word.
s/overdue_count <= overdue_count + 32'd1;/overdue_count <= overdue_count + 32'd2;/
