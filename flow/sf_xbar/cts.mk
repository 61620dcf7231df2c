# repair after the tree is bounded; the whole set of failing endpoints gained a few
# picoseconds a minute after the first few hundred moves
export TNS_END_PERCENT = 10
export REPAIR_TIMING_ITERATIONS = 300
export POST_CTS_TCL = $(FLOW_ROOT)/sf_xbar/cts_post.tcl
# delay cells for the hold repair after the tree: one HB4xp67 holds as long as several BUFx2
export HOLD_DELAY_CELLS = HB*xp67_ASAP7_75t_*
