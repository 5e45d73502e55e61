# Amherstia-BUC six-lane top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 22000                  # twice the six-lane top's own estimate of 11,000

[limits]
ir_drop_pct = 1.9              # top share of 3% at 1.25x peak power: 2.375% / 1.25

[routing]
top_layer = "M7"               # top signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pulse_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "drive_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "grid_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_pulses_per_lane_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 25

# Outline: six lane outlines in two rows of three, channels of at most 10 um and the spine
# (about 78,900 um2 at release 1.3's channels, 80,555 um2 at 10 um channels)
[[goal]]
figure = "die_area_um2"
max = 81000
