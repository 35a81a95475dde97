include = ["signoff/vxu_top4.limits.toml", "signoff/vxu_top4.sources.toml", "signoff/vxu_top.shared.toml"]
design = "designs/vxu_top4.json"

[files]
synth = "build/vxu_top4/synth/vxu_top4.v"
def = "build/vxu_top4/vxu_top4_final.def"
gds = "build/vxu_top4/vxu_top4.gds"

# The bump sources are written from the floorplan's straps (make top4-sources) and committed.
[[rebuilt]]
committed = "signoff/vxu_top4.sources.toml"
built = "build/vxu_top4/vxu_top4.sources.toml"

# DERIVATIVE TARGETS
# The plan derives the outline, section The four-tile derivative: four tiles in one row with the released channels
# and bands.
[[goal]]
figure = "die_area_um2"            # 484.272 x 75.6 um
max = 36611

[[goal]]
figure = "top_power_mw"            # the block less its four tiles
value = "power_mw - macro_power_mw"

# Release 1.4 takes back the hold cells of the 1.3 layout (19,516 placed cells, 79.67 mW under the virus at SS).
[[goal]]
figure = "placed_cells"
max = 19515

[[goal]]
figure = "power_mw"
max = 79.66

# MORE RUNS
# The bench holds twelve runs, its most, so these run as a bench of their own on the same patched copy: the directed
# test of an arm that meets a core reset with an injection pending, and the injection sweep. The sweep arms every
# unit of INJECT in every slice (every result bit for ADD, MUL and SUM, every shadow bit for DIFF, every parity bit
# and every byte element), so a stuck bit of any tile's injection masks fails it, mutant 26 included. The random
# injection run with seed 43, kept until release 1.4 because its draw happened to flip the bit that mutant 26 needs,
# is dropped, so that the mutant table credits the run that catches the mutant by construction.
[[extra_bench]]
top = "vxu_tb"
files = ["build/vxu_top4/src/model/vxu_model_pkg.sv", "build/vxu_top4/src/tb/vxu_tb.sv"]
inc = ["build/vxu_top4/src/tb"]
plusargs = ["+test=cancelled_arm +seed=13 +tiles=4", "+test=inject_sweep +tiles=4"]
