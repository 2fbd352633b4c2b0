# A counter flop's SE pin left off the scan enable tree
# Fails with: has SE off scan_en
s/ ( u_regs\.u_level_counters\.level0_count\\\[0\\\]\$_DFFE_PP_ SE )//
