# a spare flop that the chain cut gave a new scan input also takes a counter net on its data pin
/\\g_spare\[64\]\.u_spare\.g_pair\[0\]\.u_flop /,/;/s/\.D([^)]*)/.D(\\u_regs.counter_read_take )/
