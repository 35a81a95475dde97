include = ["signoff/vxu_top4.limits.toml", "signoff/vxu_top4.sources.toml", "signoff/vxu_spare.shared.toml"]
design = "designs/vxu_top4_port.json"

[files]
synth = "build/vxu_top4_port/synth/vxu_top4.v"
def = "build/vxu_top4_port/vxu_top4_final.def"
gds = "build/vxu_top4_port/vxu_top4.gds"

# The bump sources are written from the floorplan's straps (make top4-port-sources). The outline and grid are the
# derivative's, so its committed sources serve.
[[rebuilt]]
committed = "signoff/vxu_top4.sources.toml"
built = "build/vxu_top4_port/vxu_top4.sources.toml"

# RELEASED OUTLINE
# The derivative is built anew on the spare tile, from the register port's patched copy, with the outline, ports,
# pins and their order of release 1.5.
[frozen]
start = "build/vxu_top4/vxu_top4_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new build of the derivative in its released outline, with its released pins"

# STRUCTURE
# rst_n reaches the AXI ready outputs through a latch that is open in the first core cycle of each register cycle, so
# that a core reset starting there holds them low in the second, and the outputs stay steady when it starts in the
# second.
[[allow]]
what = "latch"
names = ["u_regs.u_core_reset_latch.u_latch"]
reason = "the ready outputs take rst_n of a register cycle's first core cycle through its second"

# TARGETS
# The derivative's bounds of release 1.5 (the plan's section The four-tile derivative).
[[goal]]
figure = "die_area_um2"            # 484.272 x 75.6 um
max = 36611

[[goal]]
figure = "top_power_mw"            # the block less its four tiles
value = "power_mw - macro_power_mw"

[[goal]]
figure = "placed_cells"
max = 19515

[[goal]]
figure = "power_mw"
max = 79.66

# MORE RUNS
# The bench holds twelve runs, its most, so the directed test of an arm that meets a core reset with an injection
# pending, the injection sweep and the register port's directed tests run as a bench of their own, on the level's
# patched copy (make top4-port-src).
[[extra_bench]]
top = "vxu_tb"
files = ["build/vxu_top4_port/src/model/vxu_model_pkg.sv", "build/vxu_top4_port/src/tb/vxu_tb.sv"]
inc = ["build/vxu_top4_port/src/tb"]
plusargs = ["+test=cancelled_arm +seed=13 +tiles=4", "+test=inject_sweep +tiles=4", "+test=port_clear +seed=14 +tiles=4",
  "+test=port_core_reset +seed=15 +tiles=4", "+test=port_axi_reset +seed=16 +tiles=4"]
