# PLACEMENT
export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/place_post.tcl
export POST_RESIZE_TCL       = $(BLOCK_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/place_done.tcl

# Sign-off's extraction reads slews up to 9% above the flow's estimate (347
# against the 320 ps limit on the pass-through bus's stage-two inputs), so
# every repair of the design rules from here on keeps a margin of 20%.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20
