# The select of LEVEL2_COUNT in the read multiplexer's low bits decodes address 0x009 in place of 0x00A
/u_level_counters\._0904_ /,/\.Y(/{
s/\.A(\\u_regs\.u_level_counters\._0229_ )/.A(\\u_regs.u_level_counters._0228_ )/
s/\.B(\\u_regs\.u_level_counters\.tap_access_address_0 )/.B(\\u_regs.u_level_counters.tap_access_address_1 )/
}
