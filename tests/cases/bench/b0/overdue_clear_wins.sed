# build/b0/source/rtl/crq.sv: +test=b0_overdue +seed=22 +revision=B0 must fail with "after a write 1 to clear taken on edge"
# A write 1 to clear on the edge of a set wins over the set.
s/assign overdue_next = !reset_core && (overdue_seen || (overdue && !overdue_clear));/assign overdue_next = !reset_core \&\& (overdue_seen || overdue) \&\& !overdue_clear;/
