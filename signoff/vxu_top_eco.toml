include = ["signoff/vxu_top.limits.toml", "signoff/vxu_top.sources.toml", "signoff/vxu_top.shared.toml"]
design = "designs/vxu_top_eco.json"

[files]
synth = "build/vxu_top_eco/synth/vxu_top.v"
def = "build/vxu_top_eco/vxu_top_final.def"
gds = "build/vxu_top_eco/vxu_top.gds"

# RELEASED LAYOUT
# The ECO changes the register port's ready logic. Everything else of the released top stays: its pins, outline,
# clock tree and every released cell in its place. The two gates that fed the ready register are removed by the
# sweep, and the three buffers of the ready outputs are sized up and legalized again for the pass from
# s_axi_aresetn.
[frozen]
start = "build/vxu_top/vxu_top_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_16594_", "_16595_", "output3307", "rebuffer7685", "rebuffer7686"]
reason = "functional ECO of release 1.1 on the routed top of release 1.0"

# ECO SIZE
# The plan derives these bounds, section The register port ECO.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 3

[[goal]]
figure = "cells_moved"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 60
