# The eight-tile top of release 1.7, from the register port's patched RTL, on the layout settings of release 1.6's
# spare top with the changes below.
include flow/vxu_top_spare/config.mk

# PLACEMENT
# Spare clusters sited in a fence region join its group, so that the legalizer keeps them at their sites. Outside the
# regions, a repair buffer on a scan link lay 21.33 um from the nearest cluster. With only the issue control region's
# clusters in its group, the block's power under the virus rose to 155.97 mW, over its goal of 155.4 mW.
export SPARE_FENCE_GROUPS = 1

# CLOCK TREE
# The respin's tree and repair, with BVALID and RVALID given the ready outputs' port buffers.
export POST_CTS_TCL = $(abspath flow/vxu_top_port/cts.tcl)
