export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/barcoo_sf/route.tcl
# the incremental global route after the repair stopped on a congestion of one column
# where a bank's clock pin lies under an m7 strap; the first global route had no overflow
export SKIP_INCREMENTAL_REPAIR = 1
# global routing is allowed overflow on the nets that cross the crossbar (flow/barcoo_sf/route.tcl)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# the kit has no antenna rules, and after the overflow above the antenna repair dropped the global
# routes, so that the parasitics estimate after it stopped (EST-0005)
export SKIP_ANTENNA_REPAIR = 1

# after detailed routing, a repair on extracted parasitics and a second detailed route, as in the
# partitions; the top's routed layout of run top-route-4 missed setup by 196 ps (configuration
# registers to bank 3), hold at FF by 124 ps and the slew limit on 47 pins (a scan port net across
# the crossbar, 1.0 ns), so slew and capacitance are repaired there too
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/common/detail_route.tcl
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 10
export ECO_ROUTE_ITERATIONS = 64
export ECO_REPAIR_DESIGN = 1
export ECO_ALLOW_CONGESTION = 1
