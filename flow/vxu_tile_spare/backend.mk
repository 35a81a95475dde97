include flow/vxu_tile/backend.mk

export POST_DETAIL_PLACE_TCL = flow/vxu_tile_spare/spares.tcl
