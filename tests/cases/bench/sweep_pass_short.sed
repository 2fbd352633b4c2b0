# rtl/crq_sweep.sv: +test=epochs +seed=8 must fail with "STATUS.tick_early read 0 after 2047 of 2048"
# Bit 8 of the pass compare's constant inverted, so that the pass ends after 1,792 words and a tick after 2,047 is not early.
s/pass_done <= swept_words == 11'd2047;/pass_done <= swept_words == 11'd1791;/
