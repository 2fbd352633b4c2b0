# rtl/crq_scanner.sv: +test=cells +seed=9 must fail with "after a core reset, expected"
# A core reset sets every level's pointer to word 1, so a mark in word 0 waits for the wrap.
s/pointer\[level\] <= '0;/pointer[level] <= 8'd1;/
