# build/c0/source/rtl/crq_level_counters.sv: +test=ring +seed=4 +revision=C0 must fail with "register 0008 read gave status 2"
# The counter addresses are not decoded, so they answer as bad addresses.
s/assign counter_hit = .*;/assign counter_hit = 1'b0;/
