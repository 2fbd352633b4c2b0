# The cell_valid flop loads its own output, so no reset reaches it
/\\u_cell_out\.cell_valid\$/,/;/s/\.D([^)]*)/.D(cell_valid)/
