# global routing: layer adjustment, and the same bound on the repair after it as after the tree
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/sf_xbar/route.tcl
export ROUTE_LAYER_ADJUSTMENT = 0.10

# after detailed routing, a repair on extracted parasitics and a second detailed route, ahead of
# the fill cells, as in the bank; the repair moves are bounded as after the tree
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/common/detail_route.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_REPAIR_ITERATIONS = 300
export ECO_ROUTE_ITERATIONS = 64
