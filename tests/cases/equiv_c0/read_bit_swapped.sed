# Bit 1 of the count reaches response bit 0 through its scan multiplexer
/eco4_read_si_0_cell/,/\.Y(/s/\.B2(\\u_regs\.counter_read_value\[0\] )/.B2(\\u_regs.counter_read_value[1] )/
