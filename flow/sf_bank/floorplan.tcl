# the srams stand in two stacked rows of facing pairs against the north-west corner,
# each pair's pins facing a channel that holds the read stage of its two ways;
# the top row takes the odd pair of a way count that is not a multiple of four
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
set pairs [expr {($count + 1) / 2}]
set top_pairs [expr {($pairs + 1) / 2}]

# placement grid: rows in y, and the sram pins on m4 tracks
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 1]
set m4_pitch [expr {$m4_pitch - [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]}]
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

# the rows stand a routing channel apart, so that read data can leave the upper
# channels eastward without crossing an sram
set x0 [$core xMin]
set y0 [[$block getDieArea] yMin]
set row_gap [expr {round($::env(SRAM_ROW_GAP) * $dbu)}]
set top_y [snap_down [expr {[$core yMax] - $height}] $y0 $grid_y]
set bottom_y [snap_down [expr {$top_y - $height - $row_gap}] $y0 $grid_y]
set band [expr {double($bottom_y - [$core yMin]) / $dbu}]
if {$band < $::env(LOGIC_BAND)} {
  utl::error FLW 924 "floorplan: the logic band below the srams is $band um"
}

# ways 2p and 2p+1 of a row face each other across channel p
set columns {}
set x $x0
for {set pair 0} {$pair < $top_pairs} {incr pair} {
  set x [snap_up $x $x0 $site_width]
  lappend columns [list $x MY]
  set x [snap_up [expr {$x + $width + $channel}] $x0 $site_width]
  lappend columns [list $x R0]
  set x [expr {$x + $width}]
}
if {$x > [$core xMax]} {
  utl::error FLW 922 "floorplan: the sram block is [expr {double($x - $x0) / $dbu}] um wide"
}

set slots {}
foreach column $columns {
  lappend slots [concat $column $top_y]
}
foreach column [lrange $columns 0 [expr {$count - 2 * $top_pairs - 1}]] {
  lappend slots [concat $column $bottom_y]
}

foreach sram $srams slot $slots {
  lassign $slot x orient y
  set inst [lindex $sram 1]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 923 [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}
