include = ["signoff/vxu_top.limits.toml", "signoff/vxu_top.sources.toml", "signoff/vxu_spare.shared.toml"]
design = "designs/vxu_top_port.json"

[files]
synth = "build/vxu_top_port/synth/vxu_top.v"
def = "build/vxu_top_port/vxu_top_final.def"
gds = "build/vxu_top_port/vxu_top.gds"

# The bump sources are written from the floorplan's straps (make top-port-sources). The outline and grid are the
# released top's, so the committed sources serve.
[[rebuilt]]
committed = "signoff/vxu_top.sources.toml"
built = "build/vxu_top_port/vxu_top.sources.toml"

# RELEASED OUTLINE
# The block is built anew on the spare tile, from the register port's patched RTL. Its ports, their pins and order
# and the outline stay those of the respin, so that it drops into the same place in the core.
[frozen]
start = "build/vxu_top_respin/vxu_top_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "new build of the eight-tile block in the respin's outline, with the respin's pins"

# STRUCTURE
# rst_n reaches the AXI ready outputs through a latch that is open in the first core cycle of each register cycle, so
# that a core reset starting there holds them low in the second, and the outputs stay steady when it starts in the
# second.
[[allow]]
what = "latch"
names = ["u_regs.u_core_reset_latch.u_latch"]
reason = "the ready outputs take rst_n of a register cycle's first core cycle through its second"

# TARGETS
# The respin's bounds, the plan's section The respin's clock and repair plan.
# The placed cells may exceed the respin's 23,000 by the top's spare cells alone: 1,820 (140 clusters of 13), where
# release 1.6's top held 133, on a placement of its own.
[[goal]]
figure = "placed_cells"
max = 24820

[[goal]]
figure = "power_mw"
max = 155.4

[[goal]]
figure = "top_power_mw"            # the block less its eight tiles
value = "power_mw - macro_power_mw"

# DIRECTED TESTS
# The bench holds twelve runs, its most. The directed test of an arm that meets a core reset with an injection
# pending, the injection sweep and the register port's directed tests run as a bench of their own, on the level's
# patched copy (make top-port-src).
[[extra_bench]]
top = "vxu_tb"
files = ["build/vxu_top_port/src/model/vxu_model_pkg.sv", "build/vxu_top_port/src/tb/vxu_tb.sv"]
inc = ["build/vxu_top_port/src/tb"]
plusargs = ["+test=cancelled_arm +seed=13", "+test=inject_sweep", "+test=port_clear +seed=14",
  "+test=port_core_reset +seed=15", "+test=port_axi_reset +seed=16"]
