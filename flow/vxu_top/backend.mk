include flow/vxu_top/config.mk

# CLOCK TREE
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# REPAIR
# Hold is repaired to 8 ps (the SDC is in ps) at both corners, as a margin for the tiles' own hold when the
# whole block is timed flat.
export HOLD_SLACK_MARGIN = 8

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

# GDS
# Each tile's routed layout is merged in under its own cell name.
export TILE_GDS     ?= build/vxu_tile/vxu_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)
