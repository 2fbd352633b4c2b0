# One output of the timing model has another name than the netlist's port
# Fails with: Liberty: no pin cell_valid
s/pin("cell_valid")/pin("cell_valid_q")/
