# gemm_tile sign-off configuration
include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/flow/gemm_tile/1_synth.v"
odb = "build/flow/gemm_tile/final.odb"
gds = "build/flow/gemm_tile/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]

# Port budgets
# Every pin is registered on both sides, and the tile takes 30% of the
# period on its side (plan, Budgets). The rest is the channel's. An input
# changes no sooner than 20 ps after the mean clock arrival, since the top's
# registers sit on a tree balanced to the tiles' mean.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.823]
output_ns = [0.0, 0.823]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL ties scan_out low"

# Power
# The run of the sustained workload (the tile case of the same name), in
# which the lanes take a beat in every cycle of each microbatch
[power]
workload = "test=workload"

# Committed views
# views/gemm_tile/ holds the LEF and Liberty that integration receives. The
# hand-off writes them with their header line from this layout, and make
# views copies them there.
[[rebuilt]]
committed = "views/gemm_tile/gemm_tile.lef"
built = "build/handoff/gemm_tile/gemm_tile.lef"

[[rebuilt]]
committed = "views/gemm_tile/gemm_tile_*.lib"
built = "build/handoff/gemm_tile/gemm_tile_*.lib"
