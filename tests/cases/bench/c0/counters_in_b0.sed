# build/c0/source/rtl/crq_level_counters.sv: +test=ring +seed=4 +revision=B0 must fail with "register 0009 read gave status 0"
# Run in B0 mode, where the six addresses are bad, with address 0x008 kept bad so that the run's own bad
# address list passes and the counter addresses after its summary answer.
s/assign counter_hit = access_address\[15:3\] == 13'd1 && access_address\[2:1\] != 2'b11;/assign counter_hit = access_address[15:3] == 13'd1 \&\& access_address[2:1] != 2'b11 \&\& access_address[2:0] != 3'd0;/
