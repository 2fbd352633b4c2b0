# The scan multiplexer of response bit 0 selects the count in shift and the chain in mission mode
# Fails with: ends (lost)
s/( u_regs\.eco4_read_si_0_cell A1 )/( u_regs.eco4_read_si_0_cell SWAP )/
s/( u_regs\.eco4_read_si_0_cell B1 )/( u_regs.eco4_read_si_0_cell A1 )/
s/( u_regs\.eco4_read_si_0_cell SWAP )/( u_regs.eco4_read_si_0_cell B1 )/
