# YUCCA-AGS shard top level
include = "signoff/ags_shard.limits.toml"
design = "design.json"

# Flow runs whose layouts are judged (make shard-signoff RUN=name TILE_RUN=name)
[vars]
run = "main"
tile_run = "main"

[files]
synth = "build/flow_shard/$run/synth/ags_shard.v"
def = "build/flow_shard/$run/ags_shard.final.def"
gds = "build/flow_shard/$run/results/asap7/ags_shard/base/6_final.gds"

# SRAMs of the top
[[macro]]
name = "fakeram_256x128"

# Hardened tile, eight copies; its views and its own sign-off come from the tile's flow
[[macro]]
name = "ags_tile"
lef = "build/flow/ags_tile/$tile_run/ags_tile.lef"
gds = "build/flow/ags_tile/$tile_run/results/asap7/ags_tile/base/6_final.gds"
lib = { slow = "build/flow/ags_tile/$tile_run/ags_tile_slow.lib", typical = "build/flow/ags_tile/$tile_run/ags_tile_typical.lib", fast = "build/flow/ags_tile/$tile_run/ags_tile_fast.lib" }
report = "build/signoff/ags_tile_full/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ags_shard.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ags_shard.shift.sdc"]

# Scan, added by the layout flow after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "full scan: the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Port budgets that the specification leaves to the block: the clock phase input and the scan
# ports take the ring's 445 ps in functional mode
[[timing.port]]
name = ["clk_div_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Port budgets in shift mode, 4 ns of the 10 ns cycle either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
