# the resizer notes the nets that the edits of these steps change only once one of its own
# commands has run on the parasitics as read back, so one pass of hold repair comes first;
# without it the repair refused to start after the edits (EST-0104)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 1 -max_passes 1

# cells of a net with a marker against the keep-out's obstruction in the source's route move
# 1.5 um away from it, so that their pins are reached from outside its spacing halo; the
# marked net is routed again anyway
set keepout_report $::env(ECO_SOURCE)/reports/5_route_drc.rpt
set keepout_markers {}
if {[file exists $keepout_report]} {
  set stream [open $keepout_report]
  set text [read $stream]
  close $stream
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    if {![string match *obstruction* $sources]} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend keepout_markers $name [list $x0 $y0 $x1 $y1]
    }
  }
}

set keepout_clearance [expr {round(1.5 * $dbu)}]
foreach {name box} $keepout_markers {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  lassign [lmap value $box {expr {round($value * $dbu)}}] marker_x0 marker_y0 marker_x1 marker_y1
  foreach obstruction [$block getObstructions] {
    set area [$obstruction getBBox]
    if {[$area xMin] > $marker_x1 || [$area xMax] < $marker_x0 || [$area yMin] > $marker_y1 || [$area yMax] < $marker_y0} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getBBox]
      if {[$cell xMax] < $marker_x0 - 2 * $dbu || [$cell xMin] > $marker_x1 + 2 * $dbu ||
          [$cell yMax] < $marker_y0 - 2 * $dbu || [$cell yMin] > $marker_y1 + 2 * $dbu} continue
      lassign [$inst getLocation] x y
      set east [expr {[$cell xMin] - [$area xMax]}]
      set west [expr {[$area xMin] - [$cell xMax]}]
      set north [expr {[$cell yMin] - [$area yMax]}]
      set south [expr {[$area yMin] - [$cell yMax]}]
      set side [lindex [lsort -integer -index 1 -decreasing [list [list east $east] [list west $west] [list north $north] [list south $south]]] 0 0]
      switch $side {
        east {set x [expr {[$area xMax] + $keepout_clearance}]}
        west {set x [expr {[$area xMin] - $keepout_clearance - [$cell dx]}]}
        north {set y [expr {[$area yMax] + $keepout_clearance}]}
        south {set y [expr {[$area yMin] - $keepout_clearance - [$cell dy]}]}
      }
      $inst setLocation $x $y
      utl::info FLW 980 "eco: [$inst getName] on marked net $name moved $side of the keep-out"
    }
    break
  }
}
