include flow/vxu_tile/config.mk

# REPAIR CORNERS
# Setup is repaired at the slow corner and hold at both, from the clock tree on.
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Hold is repaired to 8 ps (the SDC is in ps), so that hold inside the tile keeps a margin when the top is
# timed flat.
export HOLD_SLACK_MARGIN = 8

# CLOCK TREE
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/vxu_tile/cts.tcl
export TILE_SDC               = constraints/vxu_tile_flow.sdc

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/vxu_tile/grt.tcl
