# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_post.tcl
export POST_RESIZE_TCL       = $(BLOCK_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/place_done.tcl
