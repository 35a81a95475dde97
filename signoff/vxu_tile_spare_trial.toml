include = "signoff/vxu_tile.limits.toml"
design = "designs/vxu_tile.json"

# The moved-cell probe sets trial to its own folder, which holds only a DEF.
[vars]
trial = "build/vxu_tile_spare_trial"

[files]
synth = "build/vxu_tile_spare/synth/vxu_tile.v"
def = "$trial/vxu_tile_final.def"
gds = "build/vxu_tile_spare_trial/vxu_tile.gds"

# METAL-ONLY CHANGE
# The trial reconnects spare cells on a copy of the routed spare tile. Every cell, fill included, must keep its
# master, place and orientation, so only wires and vias may differ from the spare tile's own layout.
[frozen]
start = "build/vxu_tile_spare/vxu_tile_final.def"
keep = ["base_layers"]
reason = "metal-only ECO on the spare cells of the routed spare tile"

[[mode]]
name = "func"
sdc = ["constraints/vxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_tile_shift.sdc"]

# PORT BUDGETS
# The tile's own share of the top's cycles: see the plan, section Timing budgets.
[[timing.port]]
name = ["out_err*"]
modes = ["func"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# TILE BENCH
# The top's bench sees out_err only in cycles that carry a check, so the tile's own bench watches it in every cycle.
[[extra_bench]]
top = "vxu_tile_tb"
files = ["model/vxu_model_pkg.sv", "tb/vxu_tile_tb.sv"]
plusargs = ["+test=sweep +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=resets +seed=4"]
