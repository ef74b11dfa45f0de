# RAW encoder lane tile, revision B: limits of the specification, as released
kind = "block"
kit = "asap7"
cells = 52000                      # ceiling, twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.0                  # 3% per rail is shared, 1% here and 2% at the top

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 58% starting utilization, 93.582 x 93.420 um die
[[goal]]
figure = "die_area_um2"
max = 8743
