# The four-tile derivative on the spare tile, with spare clusters of its own over its bands and channels.
export TILE_VIEWS = build/vxu_tile_spare/views
export TILE_LEF = $(TILE_VIEWS)/vxu_tile.lef
export TILE_GDS = build/vxu_tile_spare/vxu_tile.gds
export TOP4_NETLIST = build/vxu_top4_spare/synth/vxu_top4.v
include flow/vxu_top4/config.mk

# PLACEMENT
# The derivative keeps the placement of its release run: its clusters sited in the east band or the issue control
# region stay outside the fence, as the legalizer put them. With them inside (SPARE_FENCE_GROUPS = 1) its repair read
# the hold of a scan link 9.54 ps above sign-off's 2.44 ps, over the 8 ps margin, and spent 888 hold cells
# against 534.
export POST_DETAIL_PLACE_TCL = $(abspath flow/vxu_top_spare/spares.tcl)
export SPARE_FENCE_GROUPS = 0

# CLOCK TREE
# The derivative's trunk, with its held cells legalized around the fixed spares.
export SPARE_TOP_TRUNK_TCL = $(TOP4_FLOW_DIR)/clock_trunk.tcl
export PRE_CTS_TCL = $(abspath flow/vxu_top_spare/clock_trunk.tcl)

# GLOBAL ROUTE
# A port that repair left without a buffer gets one again ahead of the final global route.
export SPARE_TOP_GRT_POST_TCL = $(TOP4_FLOW_DIR)/grt_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(abspath flow/vxu_top_spare/grt_post.tcl)
