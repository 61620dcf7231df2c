# global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/sf_bank/route.tcl

# layer assignment by wire resistance: the nets between the channels and the control logic are
# long enough that a route on m2 or m3 instead of m4 or m5 costs tens of picoseconds
export ENABLE_RESISTANCE_AWARE = 1

# repair after global routing: a cloned gate crashed the incremental pin access (signal 11)
export SKIP_GATE_CLONING = 1

# a second hold repair once the nets that the first one timed are routed again
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/sf_bank/route_hold.tcl
