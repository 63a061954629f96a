# Lane partition of the polyphase filter bank front end: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# Outline fixed at RTL freeze from 52% utilization: 806.40 x 1,338.12 um
[[goal]]
figure = "die_area_um2"
min = 1079040.0
max = 1079080.0
