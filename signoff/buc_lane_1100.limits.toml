# Amherstia-BUC lane partition, 1100 MHz grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                  # twice the lane estimate of 24,000

[limits]
ir_drop_pct = 0.5              # lane share of 3% at 1.25x the grade's peak power: 0.625% / 1.25

[routing]
top_layer = "M6"               # lane signals on M1 to M6
top_supply_layer = "M6"        # the top's grid reaches the lane's M6 straps from M7

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.909              # 1100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drop-in outline of release 1.3: about 1:1.7 at 52% utilization (10,004 um2 drawn)
[[goal]]
figure = "die_area_um2"
min = 9700
max = 10300
