# the scan ports on the south edge feed chains that begin in the upper banks, so a few nets cross the
# crossbar, where only M7 is free to the top; in run top-route-4 global routing left five of them on
# one gcell column under an M7 strap of the crossbar's grid (overflow 1 on 154 gcells each, GRT-0116)
# and did not move them aside. Every global route of the stage but the start of an incremental one is
# allowed that overflow, and detailed routing places those nets
if {![llength [info commands ::global_route_stock]]} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
source $::env(FLOW_ROOT)/barcoo_sf/repair_buffers.tcl

# the repair after global routing buffers along the routes and repairs setup only: the long wires
# round the crossbar (configuration outputs to the banks, scan ports) were drawn straight across it
# by the placement estimate and missed slew and setup in run top-route-6, while the global routes'
# estimate of the partitions' clock wires read hold misses of up to -322 ps at the bank inputs that
# the extracted layout does not have (-124 ps worst there, on a scan input)
if {![llength [info commands ::repair_timing_helper_top]]} {
  rename ::repair_timing_helper ::repair_timing_helper_top
  proc ::repair_timing_helper {args} {
    ::repair_timing_helper_top -setup {*}$args
  }
}
