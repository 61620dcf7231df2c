# the crossbar's traffic runs west to east, so m2, m4 and m6 fill first, and the band above and
# below the keep-out overflowed with the platform's derating of a quarter or more; 10% on every
# layer routed without overflow on a copy of the database of run xbar-cts-6
foreach layer {M2 M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_LAYER_ADJUSTMENT)
}
source $::env(FLOW_ROOT)/sf_xbar/repair_limit.tcl
