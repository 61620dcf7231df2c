# the vertical wiring between the lower channels and the gap crosses the channel mouths on
# m3 and m5; m5 has no pins there, so it is derated less than the platform's quarter
set_global_routing_layer_adjustment M5 0.15

# the band's busiest cut, east of the east channel, is crossed on m2 and m4; m4 carries no
# cell pins in the band, so it is derated least. That cut overflowed by 53 at a fifth once the
# mirror link's outputs were loaded with 40 fF, and by one track a routing cell (24) at 0.15
# once the bank answered misses in a fully disabled bank and kept failover write-backs; at a
# tenth the bank with the failover retry placed 53 of the 96 cells over capacity after five
# extra iterations in that cut, needed 28 to clear them, and the incremental route after the
# repair did not converge in 50 minutes (bank-v6-grt-1); M4 used 36% of its tracks in bank-v5's route
set_global_routing_layer_adjustment M4 0.05

set block [ord::get_db_block]

# the tree's root nets carry the tree builder's non-default rule; with it, the incremental
# maze routing of the repair after global routing stopped on a net that repair had just
# buffered (GRT-0183, heap underflow), and without it that step ran through
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
utl::info FLW 953 "route: non-default rule taken off $rules clock nets"
