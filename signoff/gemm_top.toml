# gemm_top sign-off configuration
include = "signoff/gemm_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/gemm_top/1_synth.v"
odb = "build/flow/gemm_top/final.odb"
gds = "build/flow/gemm_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemm_top.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped and stitched after placement; the RTL ties their scan_out low"

# Tile
# Views come from the tile's own flow. Until the tile is routed they are
# written from its placed database with ideal clocks.
[[macro]]
name = "gemm_tile"
lef = "build/flow/gemm_tile/views/gemm_tile.lef"
gds = "build/flow/gemm_tile/final.gds"
lib = { slow = "build/flow/gemm_tile/views/gemm_tile_slow.lib", typical = "build/flow/gemm_tile/views/gemm_tile_typical.lib", fast = "build/flow/gemm_tile/views/gemm_tile_fast.lib" }
