# CRQ terabit grade sign-off limits, from the specification: C0's function in A0's outline and pins,
# at the core clock of a 1.0 Tb/s slice

kind = "block"
kit = "asap7"

# about 50,000 cells as placed; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[power]
# 1.0 mW at 900 MHz, scaled with the clock (1.111 / 0.888 ns)
macro_mw.fakeregfile_128x64 = 1.252

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# update stream, west
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# epoch tick, north
[[timing.port]]
name = "epoch_tick"
modes = ["func"]
input_ns = [0.0, 0.45]

# request cells, east
[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# configuration ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 3.2]

# drivers and loads of every port
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift, every port on the tester's timing
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained update rate, million per second: 1.0 Tb/s in 256-byte cells, one enqueue and one dequeue update a cell
[[goal]]
figure = "bench_update_mps"
min = 977

# acceptance to state and dirty write, cycles
[[goal]]
figure = "bench_write_latency_cycles"
max = 5

# outline: A0's, from 48% starting utilization of the frozen RTL, 1.3 to 1
[[goal]]
figure = "die_area_um2"
min = 25100
max = 25300
