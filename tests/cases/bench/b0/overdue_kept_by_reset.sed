# build/b0/source/rtl/crq.sv: +test=b0_overdue +seed=22 +revision=B0 must fail with "after a core reset"
# A core reset leaves the flag.
s/assign overdue_next = !reset_core && (overdue_seen || (overdue && !overdue_clear));/assign overdue_next = overdue_seen || (overdue \&\& !overdue_clear);/
