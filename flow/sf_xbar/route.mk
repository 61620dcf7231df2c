# global routing: the layer adjustments, and the same bound on the repair after it as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/sf_xbar/route.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.25
# M4 to M6 at 0.13: at 0.15 the route after the tree of the present RTL ended at 45 overflow after
# 30 extra iterations, one track over in each of 34 cells, 29 of them beside the west grant
# blocks, and the router's GRT-0116 advice was 0.13 on these layers (xbar-wot-grt-1)
export ROUTE_UPPER_ADJUSTMENT = 0.13
