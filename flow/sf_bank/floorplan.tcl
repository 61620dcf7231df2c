# the srams stand in columns of two against the north edge, each column with its pin edge
# toward a vertical channel that runs down to the logic band along the south edge; in a
# pair of columns the first is mirrored (pins east) and the second not (pins west), so that
# they share one channel, and an odd last column is mirrored and faces the logic region east
# of the block
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
set count [llength $srams]
if {$count == 0} {
  utl::error FLW 921 "floorplan: no srams"
}
set column_count [expr {($count + 1) / 2}]

# placement grid: rows in y, and the sram pins on m4 tracks
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set grid_y $row_height
while {$grid_y % $m4_pitch} {
  incr grid_y $row_height
}

set master [[lindex $srams 0 1] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]

proc snap_up {value origin grid} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}
proc snap_down {value origin grid} {
  return [expr {$origin + (($value - $origin) / $grid) * $grid}]
}

# rows: the upper one against the north edge of the core, the lower one the next grid step
# below it, so that nothing but the halos lies between them
set x0 [$core xMin]
set y0 [[$block getDieArea] yMin]
set top_y [snap_down [expr {[$core yMax] - $height}] $y0 $grid_y]
set bottom_y [expr {$top_y - [snap_up $height 0 $grid_y]}]
set band [expr {double($bottom_y - [$core yMin]) / $dbu}]
if {$band < $::env(LOGIC_BAND)} {
  utl::error FLW 924 "floorplan: the band below the srams is $band um, at least $::env(LOGIC_BAND) um planned"
}

set columns {}
set x $x0
for {set index 0} {$index < $column_count} {incr index} {
  set x [snap_up $x $x0 $site_width]
  if {$index % 2 == 0} {
    lappend columns [list $x MY]
    set x [expr {$x + $width + $channel}]
  } else {
    lappend columns [list $x R0]
    set x [expr {$x + $width}]
  }
}
set block_end [expr {[lindex $columns end 0] + $width}]
if {$block_end > [$core xMax]} {
  utl::error FLW 922 "floorplan: the sram block is [expr {double($block_end - $x0) / $dbu}] um wide"
}
utl::info FLW 925 [format "floorplan: band below %.3f um, logic region east of %.3f um" \
  [expr {double($bottom_y) / $dbu}] [expr {double($block_end) / $dbu}]]

# ways 0 to 4 in the upper row and 5 to 9 below them, so that both srams of a column
# feed the same channel
set position 0
foreach sram $srams {
  lassign [lindex $columns [expr {$position % $column_count}]] x orient
  set y [expr {$position < $column_count ? $top_y : $bottom_y}]
  set inst [lindex $sram 1]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 923 [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  incr position
}

# above the band there is wiring only, in the channels and beside an open column too, so that
# the read stages and the logic that joins the ways stand in the band, where nothing has to
# cross an sram; global placement keeps cells out of a soft blockage, and the legalizer and
# repair may still put a buffer there; the answer slots get a fence at the foot of the open
# side ahead of global placement (flow/sf_bank/open_side.tcl)
set free_from [$core xMin]
foreach column [concat $columns [list [list [$core xMax]]]] {
  set free_to [lindex $column 0]
  if {$free_to - $free_from > $site_width} {
    set blockage [odb::dbBlockage_create $block $free_from $bottom_y $free_to [$core yMax]]
    $blockage setSoft
    utl::info FLW 926 [format "floorplan: wiring only from %.3f to %.3f um above the band" \
      [expr {double($free_from) / $dbu}] [expr {double($free_to) / $dbu}]]
  }
  set free_from [expr {$free_to + $width}]
}
