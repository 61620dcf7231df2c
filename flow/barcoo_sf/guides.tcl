# the nets that cross the crossbar get M7 guides three routing columns wider on each side over it.
# The global router put such a net in a column beside an M7 strap, or on M3 through the crossbar's
# obstruction after a repair, and the detailed router then kept its wire beside the strap, too close,
# on every pass (runs top-route-13 to top-route-15); with room in the guide it can take a free track
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set crossbar [[$block findInst u_xbar] getBBox]
set margin [expr {3 * 570}]
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$y > [$crossbar yMax]} { set above 1 }
    if {$y < [$crossbar yMin]} { set below 1 }
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    if {[$pin yMin] > [$crossbar yMax]} { set above 1 }
    if {[$pin yMax] < [$crossbar yMin]} { set below 1 }
  }
  if {!$above || !$below} continue
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dy] <= [$box dx]} continue
    if {[$box yMax] <= [$crossbar yMin] || [$box yMin] >= [$crossbar yMax]} continue
    if {[$box xMin] < [$crossbar xMin] || [$box xMax] > [$crossbar xMax]} continue
    lappend boxes [list [expr {max([$box xMin] - $margin, [$crossbar xMin])}] [$box yMin] \
      [expr {min([$box xMax] + $margin, [$crossbar xMax])}] [$box yMax]]
  }
  foreach entry $boxes {
    set rect [odb::Rect]
    $rect init {*}$entry
    odb::dbGuide_create $net $m7 $m7 $rect 0
    incr widened
  }
}
utl::info FLW 969 "route: $widened guides of nets across the crossbar widened on M7"

# clock nets that cross the crossbar, the upper banks' trunk and the root of the registers' tree,
# are guided straight over it on M7, in the free column of the router's grid nearest their driver:
# global routing took the trunk round by the east strip in run top-route-16 (about 400 um), which
# clocked the upper banks late, and the registers' root wire took 172 ps at SS in run top-route-17
set gcell 570
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
proc column_free {column straps gcell} {
  foreach strap $straps {
    if {[lindex $strap 1] > $column * $gcell - $gcell && [lindex $strap 0] < ($column + 2) * $gcell} {
      return 0
    }
  }
  return 1
}
proc add_guide {net layer x1 y1 x2 y2} {
  set rect [odb::Rect]
  $rect init [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
  odb::dbGuide_create $net $layer $layer $rect 0
}
proc pin_stack {net x y gcell} {
  set x0 [expr {$x / $gcell * $gcell}]
  set y0 [expr {$y / $gcell * $gcell}]
  foreach name {M1 M2 M3 M4 M5 M6} {
    add_guide $net [[ord::get_db_tech] findLayer $name] $x0 $y0 [expr {$x0 + $gcell}] [expr {$y0 + $gcell}]
  }
  return [list $x0 $y0]
}
# signal nets with a few loads across the crossbar get the same straight guide: the global router
# took the reset of the upper banks and a configuration net round by the west strip (345 um, of
# which 216 um on M6), which missed setup into bank 1 and slew at two repair buffers in run top-route-18
set m6 [[ord::get_db_tech] findLayer M6]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {CLOCK SIGNAL}} continue
  if {$type eq "SIGNAL" && [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength $loads] > 4} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set across 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {($driver_y < [$crossbar yMin] && $y > [$crossbar yMax]) || ($driver_y > [$crossbar yMax] && $y < [$crossbar yMin])} {
      incr across
    }
  }
  if {$type eq "CLOCK" && $across < [llength $loads]} continue
  if {$across == 0} continue

  # the mirror link's 664 nets are left to the router, since their guides along the rows of their
  # pins would overflow those rows
  set link 0
  foreach iterm [concat [list $driver] $loads] {
    if {[string match u_link.* [[$iterm getInst] getName]]} {
      set link 1
    }
  }
  if {$link} continue

  # a signal net with a pin beside the crossbar, on its west or east edge, is left to the router,
  # since its guide to the column would run over the crossbar on M6 (run top-route-19)
  set beside 0
  foreach iterm [concat [list $driver] $loads] {
    lassign [$iterm getAvgXY] found x y
    if {$y >= [$crossbar yMin] && $y <= [$crossbar yMax]} {
      set beside 1
    }
  }
  if {$beside} continue
  set home [expr {$driver_x / $gcell}]
  set column ""
  for {set step 0} {$step < 40 && $column eq ""} {incr step} {
    foreach candidate [list [expr {$home - $step}] [expr {$home + $step}]] {
      if {[column_free $candidate $straps $gcell]} {
        set column $candidate
        break
      }
    }
  }
  if {$column eq ""} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set x_column [expr {$column * $gcell}]
  lassign [pin_stack $net $driver_x $driver_y $gcell] x0 y0
  add_guide $net $m6 [expr {min($x0, $x_column)}] $y0 [expr {max($x0, $x_column) + $gcell}] [expr {$y0 + $gcell}]
  set low $y0
  set high $y0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lassign [pin_stack $net $x $y $gcell] x1 y1
    add_guide $net $m6 [expr {min($x1, $x_column)}] $y1 [expr {max($x1, $x_column) + $gcell}] [expr {$y1 + $gcell}]
    set low [expr {min($low, $y1)}]
    set high [expr {max($high, $y1)}]
  }
  add_guide $net $m7 $x_column $low [expr {$x_column + $gcell}] [expr {$high + $gcell}]
  utl::info FLW 970 "route: [string tolower $type] net [$net getName] guided over the crossbar on M7 at x = [expr {$x_column / 1000.0}] um"
}
