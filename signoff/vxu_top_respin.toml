include = ["signoff/vxu_top.limits.toml", "signoff/vxu_top.sources.toml", "signoff/vxu_top.shared.toml"]
design = "designs/vxu_top_respin.json"

[files]
synth = "build/vxu_top_respin/synth/vxu_top.v"
def = "build/vxu_top_respin/vxu_top_final.def"
gds = "build/vxu_top_respin/vxu_top.gds"

# RELEASED OUTLINE
# The respin is a full build of the top: placement and clock tree are new. Its ports, their pins and order and the
# outline stay those of the released top, so that the block drops into the same place in the core.
[frozen]
start = "build/vxu_top/vxu_top_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "respin of the top in the released outline, with the released pins"

# RESPIN TARGETS
# The plan derives these bounds, section The respin's clock and repair plan. The released top placed 26,003 cells
# and drew 155.4 mW with its tiles under the power virus at SS.
[[goal]]
figure = "placed_cells"
max = 23000

[[goal]]
figure = "power_mw"
max = 155.4

[[goal]]
figure = "top_power_mw"            # the block less its eight tiles
value = "power_mw - macro_power_mw"

# DIRECTED TESTS
# The bench holds twelve runs, its most. The directed test of an arm that meets a core reset with an injection
# pending and the injection sweep run as a bench of their own, on the respin's copy of the patched bench (make
# respin-src), which adds the sweep. The sweep arms every unit of INJECT in every slice: every result bit for ADD,
# MUL and SUM, every shadow bit for DIFF, every parity bit and every byte element, so a stuck bit of any tile's
# injection masks fails it.
[[extra_bench]]
top = "vxu_tb"
files = ["build/vxu_top_eco/src/model/vxu_model_pkg.sv", "build/vxu_top_respin/src/tb/vxu_tb.sv"]
inc = ["build/vxu_top_respin/src/tb"]
plusargs = ["+test=cancelled_arm +seed=13", "+test=inject_sweep"]
