# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/sf_bank/route.tcl

# layer assignment by wire resistance: the nets between the channels and the control logic are
# long enough that a route on m2 or m3 instead of m4 or m5 costs tens of picoseconds
export ENABLE_RESISTANCE_AWARE = 1

# repair after global routing: a cloned gate crashed the incremental pin access (signal 11)
export SKIP_GATE_CLONING = 1

# after detailed routing, a setup and hold repair on extracted parasitics and a second detailed
# route, ahead of the fill cells
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/common/detail_route.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_ROUTE_ITERATIONS = 64
