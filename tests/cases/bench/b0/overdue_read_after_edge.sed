# build/b0/source/rtl/crq.sv: +test=b0_overdue +seed=22 +revision=B0 must fail with "STATUS.overdue read 1 on edge"
# A read returns the flag as it stands after the edge that takes it.
s/    \.overdue             (overdue),/    .overdue             (overdue_next),/
