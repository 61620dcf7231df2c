# The mirror link's registers stand in a fence in the channel beside the pins that they drive,
# since those inputs reach the receiving bank's srams in its own cycle (170 ps from the clock);
# the sending side has 290 ps of the cycle left for the wire across the band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# registers by the bank that they drive, with the extent of their load pins
set banks {}
foreach inst [$block getInsts] {
  if {![string match u_link.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set bank [$load getInst]
      if {[[$bank getMaster] getType] ne "BLOCK" || ![$load isInputSignal]} continue
      lassign [$load getAvgXY] found x y
      dict lappend banks [$bank getName] [list $inst $x $y]
    }
  }
}
if {[dict size $banks] != 4} {
  utl::error FLW 971 "link: registers drive [dict size $banks] banks, 4 expected"
}

# a fence of the registers' area at 40% in the channel, centred on the pins, as tall as the
# channel less a row at each side
dict for {bank entries} $banks {
  set bank_box [[$block findInst $bank] getBBox]
  set xs [lmap entry $entries {lindex $entry 1}]
  set pin_y [lindex $entries 0 2]
  set area 0
  set cells {}
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {$inst in $cells} continue
    lappend cells $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set xbar_box [[$block findInst u_xbar] getBBox]
  if {$pin_y < ([$bank_box yMin] + [$bank_box yMax]) / 2} {
    set y1 [expr {([$xbar_box yMax] / $row_height + 1) * $row_height}]
    set y2 [expr {([$bank_box yMin] / $row_height - 1) * $row_height}]
  } else {
    set y1 [expr {([$bank_box yMax] / $row_height + 1) * $row_height}]
    set y2 [expr {([$xbar_box yMin] / $row_height - 1) * $row_height}]
  }
  set width [expr {round($area / 0.40 / ($y2 - $y1))}]
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set x1 [expr {$centre - $width / 2}]
  set x2 [expr {$x1 + $width}]
  set region [odb::dbRegion_create $block link_$bank]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region link_$bank]
  foreach inst $cells {
    $group addInst $inst
  }
  utl::info FLW 972 [format "link: %d registers for %s in (%.2f %.2f) to (%.2f %.2f) um" [llength $cells] $bank \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
