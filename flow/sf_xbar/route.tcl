# the platform's quarter on every layer. At 0.10 the 87.75 um band routed globally without overflow
# (run xbar-grt-2), but detailed routing of such a route left 51,707 markers after two passes (run
# xbar-route-1), so the global route is held to the platform's derating
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_LAYER_ADJUSTMENT)
}
source $::env(FLOW_ROOT)/sf_xbar/repair_limit.tcl
