# Top level of the polyphase filter bank front end: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_ready"
modes = ["func"]
input_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "fft_*"
modes = ["func"]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "alarm_*"
modes = ["func"]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 22.5]
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_frame_cycles"
max = 128.0

[[goal]]
figure = "bench_duplicates_per_frame"
min = 56.0

# Outline fixed at RTL freeze from 52% utilization: 3,357.12 x 1,678.56 um
[[goal]]
figure = "die_area_um2"
min = 5635100.0
max = 5635150.0
