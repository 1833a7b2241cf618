# CLOCK TREE
# The tree is built with the stock arguments. This OpenROAD ignores
# -balance_levels (CTS-0132), so post_cts.tcl balances the gated branches.
export PRE_CTS_TCL            = $(BLOCK_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(BLOCK_FLOW)/post_cts.tcl
export POST_CTS_SDC           = $(SDC_FILE)

# Hold is repaired to 10 ps above the SDC's 8 ps uncertainty at both corners,
# for the 4 to 6 ps by which a block's hold reads worse in flat timing at the
# top. A margin of 15 padded nearly every scan hop (3,808 hold cells, most of
# them between one flop's QN and the next one's SI); the ECO stage repairs
# whatever hold the routed database's extraction still misses.
export HOLD_SLACK_MARGIN = 10
