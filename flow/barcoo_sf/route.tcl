# the scan ports on the south edge feed chains that begin in the upper banks, so a few nets cross the
# crossbar, where only M7 is free; in run top-route-4 global routing left five of them on one gcell
# column under an M7 strap of the crossbar's grid (overflow 1 on 154 gcells each, GRT-0116) and did
# not move them aside. The global route is allowed that overflow, and detailed routing places those
# nets. The top repairs nothing in this stage (SKIP_INCREMENTAL_REPAIR, no power recovery), so the
# stage's incremental routes have no net to route; they are skipped, since after an overflow the
# incremental route dropped the routes and the parasitics estimate after it stopped (EST-0005)
if {![llength [info commands ::global_route_stock]]} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      utl::info FLW 965 "route: incremental global route skipped, the top repairs nothing in this stage"
      return
    }
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
source $::env(FLOW_ROOT)/barcoo_sf/repair_buffers.tcl
