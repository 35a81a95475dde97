related_clocks = [["core_clk", "axi_clk"]]
patience = 3

[vars]
views = "build/vxu_tile_spare/views"

# TILES
[[macro]]
name = "vxu_tile"
lef = "$views/vxu_tile.lef"
gds = "build/vxu_tile_spare/vxu_tile.gds"
report = "build/signoff/vxu_tile_spare/report.json"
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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp*", "s_axi_rresp*"]
reason = "every register access answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[7]", "s_axi_wstrb[2]"]
reason = "reserved register bits: no register has a field there"

# CROSSINGS
# The functional constraints drop the setup check from the scan inputs, which makes them asynchronous inputs here.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data moves only in shift mode, which times it at 10 ns; in functional mode scan_en is 0, so no register takes a scan input"
