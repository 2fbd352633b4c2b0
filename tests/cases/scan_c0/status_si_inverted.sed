# The scan input of status bit 0 is gated with the inverse of scan_en, so it is low in shift
/\\u_regs\.eco4_status_si_0_cell /,/;/s/\.A([^)]*)/.A(\\u_regs.eco4_scan_enable_n )/
