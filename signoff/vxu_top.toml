include = "signoff/vxu_top.limits.toml"
design = "designs/vxu_top.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 3

[vars]
views = "build/vxu_tile/views"

[files]
synth = "build/vxu_top/synth/vxu_top.v"
def = "build/vxu_top/vxu_top_placed.def"

# TILES
[[macro]]
name = "vxu_tile"
lef = "$views/vxu_tile.lef"
lib = { slow = "$views/vxu_tile_SS.lib", typical = "$views/vxu_tile_TT.lib", fast = "$views/vxu_tile_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_top_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched after the first global placement"
