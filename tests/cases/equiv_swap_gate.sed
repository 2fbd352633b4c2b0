# Turns the netlist's first two-input AND into an OR
0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/
