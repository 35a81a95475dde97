include flow/vxu_top/config.mk

# CLOCK TREE
export PRE_CTS_TCL  = $(TOP_FLOW_DIR)/clock_trunk.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tree builder otherwise spends skew on timing, and spread the top's registers over 26 ps at SS. A 10 ps bound
# holds them near the tiles' registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 10

# REPAIR
# Hold is repaired to 8 ps (the SDC is in ps) at both corners, as a margin for the tiles' own hold when the
# whole block is timed flat.
export HOLD_SLACK_MARGIN = 8

# Setup is repaired to 15 ps, so that hold buffers and repairs made on estimated wires keep room for what routing and
# extraction take later. Without it the issue decode and the check-flag paths ended between -11 and +12 ps over
# layouts that differed only in placement.
export SETUP_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl

# GDS
# Each tile's routed layout is merged in under its own cell name.
export TILE_GDS     ?= build/vxu_tile/vxu_tile.gds
export ADDITIONAL_GDS = $(TILE_GDS)
