# CRQ mission mode, times in ps and loads in fF

set here [file dirname [info script]]

# Clocks
# The core clock's period is A0's unless a speed grade's constraint file set it before sourcing this one
if {![info exists clk_period]} {
  set clk_period 1111
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in mission mode, so we hold its enable and mode select low
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join $here crq_common.sdc]

# clk: update port, west
set core [at_mean_arrival clk]
set update_inputs [get_ports {upd_valid upd_queue[*] upd_depth[*]}]
set_input_delay {*}$core -max 450 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 450 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# clk: epoch tick, north
set_input_delay {*}$core -max 450 [get_ports epoch_tick]
set_input_delay {*}$core -min 0 [get_ports epoch_tick]

# clk: cell port, east
set cell_outputs [get_ports {cell_valid cell_data[*] cell_last}]
set_output_delay {*}$core -max 560 $cell_outputs
set_output_delay {*}$core -min 0 $cell_outputs
set_input_delay {*}$core -max 560 [get_ports cell_ready]
set_input_delay {*}$core -min 0 [get_ports cell_ready]

# ring_clk: configuration ring, north
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 3200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 3200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Resets
# Both reset ports are asynchronous and only clear two-flop reset synchronizers, in both clock
# domains. We bound their paths by the core period, the shorter receiving period, and drop hold
# since every release is resynchronized.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# Request and acknowledge pass two-flop synchronizers, and the frame and response words they qualify
# are held until the other side answers. We bound every crossing path by the core period, the shorter
# of the two receiving periods, so held data settles before a synchronized qualifier can sample it.
# Hold is meaningless between the unrelated clocks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan ports
# The chains only shift while scan_en is high, so we take scan_in as tied low in mission mode, and
# scan_out carries nothing then. We still bound the scan_out paths by the core period. The shift
# mode times both.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
