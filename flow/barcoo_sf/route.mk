export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/barcoo_sf/route.tcl
# the incremental global route after the repair stopped on a congestion of one column
# where a bank's clock pin lies under an m7 strap; the first global route had no overflow
export SKIP_INCREMENTAL_REPAIR = 1
# global routing is allowed overflow on the nets that cross the crossbar (flow/barcoo_sf/route.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# the kit has no antenna rules, and after the overflow above the antenna repair dropped the global
# routes, so that the parasitics estimate after it stopped (EST-0005)
export SKIP_ANTENNA_REPAIR = 1

