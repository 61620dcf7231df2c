# the mouth buffers may be legalized and their nets repaired from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match channel_feed_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
unset_dont_touch [get_nets channel_net_*]
