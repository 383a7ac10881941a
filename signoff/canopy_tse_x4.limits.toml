# Canopy-TSE four-lane derivative limits, from the block implementation specification

kind = "block"
kit = "asap7"

# Ceiling at twice the derivative's estimated 101,000 synthesized cells
cells = 202000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeram_256x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.475 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

# APB clock, 250 MHz, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

# Any other functional clock, held to the core period
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Generator outputs, multiplexer adjacent
[[timing.port]]
name = ["gen_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# Checker inputs, demultiplexer across a channel
[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [0.0, 0.340]

[[timing.port]]
name = ["frame_pulse"]
modes = ["func"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained rate of the slowest lane and direction, 128 bits a cycle
[[goal]]
figure = "bench_lane_gbps"
min = 188.8

# Generator latency from calendar slot to output word
[[goal]]
figure = "bench_gen_latency"
max = 8

# Outline fixed from the first placement: 257.904 x 161.190 um, from 63% starting utilization at 1.6:1
[[goal]]
figure = "die_area_um2"
max = 41571.6
