# The released tile's flow, with spare cells placed once the placement is legal.
include flow/vxu_tile/config.mk

export POST_DETAIL_PLACE_TCL = flow/vxu_tile_spare/spares.tcl
