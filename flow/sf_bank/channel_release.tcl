# the mouth buffers may be legalized and their nets repaired from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match channel_feed_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
unset_dont_touch [get_nets channel_net_*]

# the fence is lifted once global placement has drawn its cells there, because clock and
# repair buffers join no group and the legalizer would move them out of it; the channel
# rows come back for the clock buffers beside the sram clock pins and the hold buffers, and
# the blockages over them, which keep the repair's buffers out
set block [ord::get_db_block]
foreach name {open_side open_side_heads} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
set rows [odb::dbStringProperty_find $block channel_rows]
if {$rows ne "NULL"} {
  set site [[lindex [$block getRows] 0] getSite]
  foreach spec [$rows getValue] {
    lassign $spec name x y orient direction count spacing
    odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
  }
  odb::dbProperty_destroy $rows
}
set blockages [odb::dbStringProperty_find $block channel_blockages]
if {$blockages ne "NULL"} {
  foreach box [$blockages getValue] {
    [odb::dbBlockage_create $block {*}$box] setSoft
  }
  odb::dbProperty_destroy $blockages
}
