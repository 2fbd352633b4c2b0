# rtl/crq_summary.sv: +test=cells +seed=9 must fail with "first after a core reset"
# A core reset leaves word 86 of every level marked though it is empty, so the first load moves each
# level's position past it.
s/word_marked <= '0;/word_marked <= 256'd1 << 86;/
