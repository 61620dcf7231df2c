export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/barcoo_sf/route.tcl
# repair after global routing: slew, capacitance and setup (flow/barcoo_sf/route.tcl)
export SKIP_INCREMENTAL_REPAIR = 0
# global routing is allowed overflow on the nets that cross the crossbar (flow/barcoo_sf/route.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# the kit has no antenna rules, and after the overflow above the antenna repair dropped the global
# routes, so that the parasitics estimate after it stopped (EST-0005)
export SKIP_ANTENNA_REPAIR = 1

