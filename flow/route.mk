# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/post_grt.tcl
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/pre_grt.tcl
