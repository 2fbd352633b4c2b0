# The load of one output names a port that the netlist lacks, which the timer only warns about
# Fails with: queries match nothing
s/^\(set_load .*\[get_ports {cell_last\)}\]/\1_q}]/
