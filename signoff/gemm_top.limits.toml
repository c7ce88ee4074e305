# Blairmore-GEMM top: the specification's limits
kind = "block"
kit = "asap7"
cells = 39600                   # the top's own cells, twice the estimate of 19,800

[limits]
ir_drop_pct = 2.2               # the top's share of 3% a rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# operand stream, driven from the core's scratchpad bank muxes
[[timing.port]]
name = ["op_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

# result drain
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# check status
[[timing.port]]
name = ["status_*"]
modes = ["func"]
output_ns = [0.0, 0.590]

# every other port, held to the tightest budget above
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_macs_per_cycle"
min = 256

[[goal]]
figure = "bench_check_cycles"
max = 64

# The 1.1:1 outline that sixteen tiles of the outline above give, with
# channels of at most 12 um and the strips for the top's own logic.
[[goal]]
figure = "die_area_um2"
max = 200500
