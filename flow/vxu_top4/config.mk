export TOP4_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The derivative takes the respin's libraries, layers, grid, placement, clock and repair settings, and replaces the
# outline, tile places, pins, regions, trunk and register clock balance.
include flow/vxu_top_respin/config.mk

export DESIGN_NAME = vxu_top4
export DESIGN_NICKNAME = vxu_top4

# CONSTRAINTS
# The block's flow constraints, with the ready outputs' budgets read as sign-off reads them.
export SDC_FILE = constraints/vxu_top4_flow.sdc
export TOP_FLOW_SDC = $(SDC_FILE)

# FLOORPLAN
# One row of tiles. The outline follows from the tile's size, the tile count of the netlist and the bands.
export TOP4_NETLIST ?= build/vxu_top4/synth/vxu_top4.v
ifneq ($(wildcard $(TILE_LEF)),)
ifneq ($(wildcard $(TOP4_NETLIST)),)
export DIE_AREA := $(shell tclsh $(TOP4_FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(TOP4_FLOW_DIR)/outline.tcl core)
endif
endif
export MACRO_PLACEMENT_TCL = $(TOP4_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP4_FLOW_DIR)/regions.tcl
export FOOTPRINT_TCL = $(TOP4_FLOW_DIR)/pins.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(TOP4_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP4_FLOW_DIR)/cts.tcl
export ISSUE_STAGE_EARLY = 20

# GLOBAL ROUTE
# The port budgets are read again on the global routes, and the slack at every end is written after repair.
export PRE_GLOBAL_ROUTE_TCL = $(TOP4_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP4_FLOW_DIR)/grt_post.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 8
