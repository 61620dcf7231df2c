# clock tree: the common hook, then wide nets split by place
export POST_CTS_TCL = $(FLOW_ROOT)/sf_bank/cts_post.tcl
export CTS_MAX_FANOUT = 64
export CTS_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L

# setup repair after the tree and after global routing leaves a margin, because detailed
# routing came out 24 ps slower than global routing on the first routed bank
export SETUP_SLACK_MARGIN = 30

# an sram clock pin more than this far (um) above the lowest sram's edge is fed through a second
# buffer standing this far (um) inside its channel's mouth
export MACRO_CLOCK_FEED_DISTANCE = 20
export MACRO_CLOCK_MOUTH = 1

# repeaters along the tree's long wires: the nets of its first levels span the band and the east
# block, and on the global routes the slowest read about 100 ps from driver to leaf; at 40 um the
# placement of bank-v8 read -13.1 ps and hold -33.0 ps at global route, in place of -24.1 ps and -42.1 ps
export CTS_BUF_DISTANCE = 40
