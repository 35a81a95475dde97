include = ["signoff/vxu_top.limits.toml", "signoff/vxu_top.sources.toml", "signoff/vxu_top.shared.toml"]
design = "designs/vxu_top.json"

[files]
synth = "build/vxu_top/synth/vxu_top.v"
def = "build/vxu_top/vxu_top_final.def"
gds = "build/vxu_top/vxu_top.gds"
