# The first reference register of a port budget has a name that the netlist lacks
# Fails with: faults on reading
0,/-reference_pin \[get_pins {\([^}]*\)\/CLK}\]/s//-reference_pin [get_pins {\1_moved\/CLK}]/
