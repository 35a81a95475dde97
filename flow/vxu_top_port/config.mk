# The eight-tile top of release 1.7 takes every layout setting of release 1.6's spare top. Only its netlist differs,
# synthesized from the register port's patched RTL.
include flow/vxu_top_spare/config.mk

# CLOCK TREE
# The respin's tree and repair, with BVALID and RVALID given the ready outputs' port buffers.
export POST_CTS_TCL = $(abspath flow/vxu_top_port/cts.tcl)

# PLACEMENT
# Spare clusters sited in a fence region join its group, so that the legalizer keeps them at their sites.
export SPARE_FENCE_GROUPS = 1
