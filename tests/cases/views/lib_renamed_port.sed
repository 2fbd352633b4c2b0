# One output of the timing model has another name than the netlist's port
s/pin("cell_valid")/pin("cell_valid_q")/
