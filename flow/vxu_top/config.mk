export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = vxu_top
export DESIGN_NICKNAME = vxu_top
export PLATFORM = asap7

# TILE VIEWS
export TILE_VIEWS ?= build/vxu_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/vxu_tile.lef
export ADDITIONAL_LEFS = $(TILE_LEF)

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT, and repair may reach for SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/vxu_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/vxu_tile_FF.lib
export ADDITIONAL_LIBS = $(TILE_VIEWS)/vxu_tile_SS.lib

# DFFHQx4 has no scan twin, so every register maps to DFFHQN for the swap to SDFH.
# The weak xp cells stay barred by name, but the HB delay cells are freed for hold repair. With every xp cell barred,
# the issue inputs' hold at FF took 9,144 buffers, which filled the north band and pushed operand registers into the
# middle channel, where global routing then overflowed.
WEAK_CELLS = *x1p*_ASAP7* A2O1A1*xp* AOI*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O2A1O1I*xp* OAI*xp* XNOR2xp* XOR2xp*
override export DONT_USE_CELLS = $(WEAK_CELLS) SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# SYNTHESIS
export SDC_FILE = constraints/vxu_top_flow.sdc

# ROUTING LAYERS
# M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# FLOORPLAN
export TILE_CHANNEL = 8
export TILE_CHANNEL_MAX = 10
export CORE_MARGIN = 1.08
export NORTH_BAND = 9.72
export SOUTH_BAND = 9.72
export WEST_BAND = 9.72
export EAST_BAND = 19.44
ifneq ($(wildcard $(TILE_LEF)),)
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl die)
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)/outline.tcl core)
endif
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl

# Rows stop 1 um short of the tiles, which leaves about 6 um of rows in an 8 um channel.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/repair.tcl

# CLOCK TREE
# Timing is repaired only after the constraints are read again with the tree in place.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts.tcl
