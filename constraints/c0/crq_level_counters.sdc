# C0 level counters synthesized alone, times in ps and loads in fF
# It stands apart from the block's constraint files, which every stage of the released flows reads as input.

create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]

# Taps come from B1's registers, the answer from B1's read selection late in the cycle
set taps [get_ports {reset_core entry_packed entry_level[*] peel_seen overdue_seen access_address[*] access_live
                     register_read register_write}]
set_input_delay -clock clk -max 250 $taps
set_input_delay -clock clk -max 450 [get_ports {select_override select_next[*]}]
set_input_delay -clock clk -max 600 [get_ports {answer_data[*] answer_status[*]}]
set_input_delay -clock clk -min 0 [all_inputs]

# Response registers' D pins
set_output_delay -clock clk -max 150 [get_ports {capture_data[*] capture_status[*]}]
set_output_delay -clock clk -min 0 [get_ports {capture_data[*] capture_status[*]}]
