# The four-tile derivative of release 1.7, from the register port's patched copy, on the layout settings of release
# 1.6's spare derivative with the changes below.
export TILE_VIEWS = build/vxu_tile_spare/views
export TILE_LEF = $(TILE_VIEWS)/vxu_tile.lef
export TILE_GDS = build/vxu_tile_spare/vxu_tile.gds
export TOP4_NETLIST = build/vxu_top4_port/synth/vxu_top4.v
include flow/vxu_top4/config.mk

# PLACEMENT
# Spare clusters sited in a fence region join its group, so that the legalizer keeps them at their sites. Outside the
# regions, a repair buffer on a scan link lay 21.17 um from the nearest cluster.
export POST_DETAIL_PLACE_TCL = $(abspath flow/vxu_top_spare/spares.tcl)
export SPARE_FENCE_GROUPS = 1

# CLOCK TREE
# The derivative's tree and repair, with BVALID and RVALID given the ready outputs' port buffers.
export SPARE_TOP_TRUNK_TCL = $(TOP4_FLOW_DIR)/clock_trunk.tcl
export PRE_CTS_TCL = $(abspath flow/vxu_top_spare/clock_trunk.tcl)
export POST_CTS_TCL = $(abspath flow/vxu_top4_port/cts.tcl)

# GLOBAL ROUTE
export SPARE_TOP_GRT_POST_TCL = $(TOP4_FLOW_DIR)/grt_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/vxu_top_spare/grt_post.tcl)
