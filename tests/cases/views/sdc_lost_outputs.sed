# The output delays of the cell data bus are lost
# Fails with: setup endpoints clk:
/^set_output_delay .*\[get_ports {cell_data\[/d
