# the platform's quarter on M2 and M3, which carry the cells' pins, and ROUTE_UPPER_ADJUSTMENT (route.mk) on M4 to M6, which
# carry none in the band: after 15 iterations of the flow's route of xbar-relay-cts-8 it left 99
# overflow where a fifth left 221 (runs xbar-relay-grt-8a and xbar-relay-grt-8).
# At 0.10 on every layer the first plan's 87.75 um band routed globally without overflow (run
# xbar-grt-2), but detailed routing of such a route left 51,707 markers after two passes (run
# xbar-route-1)
foreach layer {M2 M3} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_LAYER_ADJUSTMENT)
}
foreach layer {M4 M5 M6} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_UPPER_ADJUSTMENT)
}
source $::env(FLOW_ROOT)/sf_xbar/repair_limit.tcl
