export RESPIN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The respin keeps the released top's outline, pins, tiles, bands, grid and placement settings, and changes the
# clock and repair steps behind the tree.
include flow/vxu_top/backend.mk

# LIBRARIES
# The HB delay cells are barred from the repair's own choice again. Setup repair took HB1 as a buffer on long wires,
# and repair behind global routing then put about 900 slew buffers behind them. The operand inputs' delay cells are
# sized by name, and the few other hold paths get buffers.
override export DONT_USE_CELLS = $(WEAK_CELLS) HB*xp67_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*

# CLOCK TREE AND REPAIR
# The tree builds the operand registers' latency as skew, and drops it from the constraints once built.
export PRE_CTS_TCL = $(RESPIN_FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 10 $(ROUTER_CTS_SKEW_ARGS)
export POST_CTS_TCL = $(RESPIN_FLOW_DIR)/cts.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(RESPIN_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(RESPIN_FLOW_DIR)/grt_post.tcl
