# CLOCK TREE
export PRE_CTS_TCL            = $(BLOCK_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_FLOW)/post_cts.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# Hold is repaired to 15 ps above the SDC's 8 ps uncertainty at both corners:
# the flow's extraction differs from sign-off's by a few ps, and a block's
# hold reads 4 to 6 ps worse in flat timing at the top than alone.
export HOLD_SLACK_MARGIN = 15
