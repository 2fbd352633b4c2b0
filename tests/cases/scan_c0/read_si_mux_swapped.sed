# The scan multiplexer of response bit 0 selects the count in shift and the chain in mission mode
/\\u_regs\.eco4_read_si_0_cell /,/;/{
s/\.A1(/.SWAP(/
s/\.B1(/.A1(/
s/\.SWAP(/.B1(/
}
