# build/c0/source/rtl/crq_regs.sv: +test=b0_overdue +seed=22 +revision=C0 must fail with "at the ring port, but the core took it on edge"
# A read of OVERDUE_COUNT answers one more than the count, while the count itself is right.
s/core_read_data <= counter_read_take ? counter_value : answer_data;/core_read_data <= counter_read_take ? counter_value + 32'(access_address == 16'h000D) : answer_data;/
