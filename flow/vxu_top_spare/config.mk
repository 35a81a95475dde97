export TOP_SPARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The eight-tile top on the spare tile. It keeps the respin's outline, tile places, pins, bands, grid, trunk and
# placement settings, and takes the derivative's reading of hold: port budgets moved per corner, read again on the
# global routes, and delay cells aimed at the hold margin itself.
export TILE_VIEWS = build/vxu_tile_spare/views
export TILE_LEF = $(TILE_VIEWS)/vxu_tile.lef
export TILE_GDS = build/vxu_tile_spare/vxu_tile.gds
include flow/vxu_top_respin/config.mk

# CONSTRAINTS
# The derivative's flow constraints hold no figure of its own size.
export SDC_FILE = constraints/vxu_top4_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)

# PLACEMENT
# The clusters sited in the east band or the issue control region stay outside those fence regions, where the
# legalizer puts them, as in the release run. With them in the regions' groups (SPARE_FENCE_GROUPS = 1) every
# cluster stood at its site, but the metal-only ECO trial found no AND gate with its margins within 10 um of a
# cluster, and at 20 um its route left seven spacing violations at the cluster's pins.
export POST_DETAIL_PLACE_TCL = $(TOP_SPARE_FLOW_DIR)/spares.tcl
export SPARE_FENCE_GROUPS = 0

# CLOCK TREE
# The respin's trunk and balance: one delay stage ahead of every tile's clock pin. The derivative's balance, tile by
# tile, put two stages at six of the eight tiles and raised the top's clock power by 1.0 mW under the virus, over
# the respin's power goal.
export TOP4_FLOW_DIR := $(abspath flow/vxu_top4)
export SPARE_TOP_TRUNK_TCL = $(RESPIN_FLOW_DIR)/clock_trunk.tcl
export PRE_CTS_TCL = $(TOP_SPARE_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(RESPIN_FLOW_DIR)/cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP4_FLOW_DIR)/grt.tcl
export SPARE_TOP_GRT_POST_TCL = $(TOP4_FLOW_DIR)/grt_post.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_SPARE_FLOW_DIR)/grt_post.tcl
