# CRQ 12K derivative sign-off limits, from the specification: A0's function for a slice of 12,288 queues

kind = "block"
kit = "asap7"

# about 40,000 cells as placed; ceiling at twice that
cells = 80000

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeregfile_64x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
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

# sustained update rate, million per second
[[goal]]
figure = "bench_update_mps"
min = 780

# acceptance to state and dirty write, cycles
[[goal]]
figure = "bench_write_latency_cycles"
max = 5

# outline from 48% starting utilization of the frozen 12,288-queue RTL, 1.3 to 1
[[goal]]
figure = "die_area_um2"
min = 21700
max = 21800
