# Blairmore-GEMM tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 53200                   # twice the estimate of 26,600

[limits]
ir_drop_pct = 0.8               # the tile's share of 3% a rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# The square outline at the specification's 58% utilization: the routed
# tile's cells and taps (about 4,195 um2 at RTL freeze) over a core of
# about 85.1 um, with a ring of 1.08 um, and 1% in hand.
[[goal]]
figure = "die_area_um2"
max = 7680
