# build/12k/source/rtl/crq_sweep.sv: +test=epochs +seed=8 +revision=B0 +queues=12288 must fail with "STATUS.tick_early read 0 after 1535 of 1536"
# Bit 8 of the pass compare's constant inverted, so that the pass ends after 1,280 words and a tick after 1,535 is not early.
s/pass_done <= swept_words == 11'(STATE_WORDS - 1);/pass_done <= swept_words == (11'(STATE_WORDS - 1) ^ 11'h100);/
