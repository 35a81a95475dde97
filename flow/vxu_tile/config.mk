export PLATFORM        = asap7
export DESIGN_NAME     = vxu_tile
export DESIGN_NICKNAME = vxu_tile
export SDC_FILE        = constraints/vxu_tile_flow.sdc

# LIBRARIES
# The slow corner drives synthesis and repair. LVT comes first, so flops, ties and clock buffers are LVT.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# DFFHQx4 has no scan twin, so every register must map to DFFHQN for the swap to SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# FLOORPLAN
# 2:1 outline from the first synthesis, derived in the floorplan section of the plan.
export DIE_AREA  = 0 0 106.92 53.46
export CORE_AREA = 0.54 0.54 106.38 52.92
export PRE_FLOORPLAN_TCL  = flow/common/dont_use.tcl
export FOOTPRINT_TCL      = flow/vxu_tile/pins.tcl
export POST_FLOORPLAN_TCL = flow/vxu_tile/floorplan.tcl
export PDN_TCL            = flow/vxu_tile/pdn.tcl
export POST_PDN_TCL       = flow/vxu_tile/pdn_finish.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_TCL  = flow/vxu_tile/place.tcl
export POST_RESIZE_TCL        = flow/vxu_tile/repair.tcl
