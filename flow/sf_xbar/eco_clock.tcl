# clock leaves whose far registers see more than the clock slew limit are split: the sinks are
# halved along the longer side of their spread until each group spans at most 24 um (with the
# leaf buffer, for the first cut), the group nearest the leaf buffer stays on it, and every
# other group gets a buffer of the same cell at its centre, driven from the leaf buffer's own
# input, so that no stage is added. The limit holds at the typical corner (60 ps), where these
# pins read 93 to 98% of the slow corner's slew. The same split brings the far end of the bank
# command registers' leaf to the mean arrival of the port registers
set leaf_slew_limit 55
set leaf_span [expr {24 * $dbu}]

proc leaf_groups {sinks span {driver {}}} {
  set points [expr {[llength $driver] ? [concat $sinks [list $driver]] : $sinks}]
  set xs [lmap sink $points {lindex $sink 1}]
  set ys [lmap sink $points {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$dx + $dy <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 $half-1] $span] [leaf_groups [lrange $sorted $half end] $span]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $leaf_slew_limit} {
    dict set slow_leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}

set leaf_count 0
foreach net [dict keys $slow_leaves] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set parent [[$driver findITerm A] getNet]
  set groups [leaf_groups $sinks $leaf_span [list $driver {*}[centre $driver]]]
  if {[llength $groups] < 2} continue

  lassign [centre $driver] driver_x driver_y
  set nearest ""
  set nearest_distance 1e18
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }

  set master [$driver getMaster]
  foreach group $groups {
    if {$group eq $nearest} continue
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set name clkbuf_eco_$leaf_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_eco_$leaf_count]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_count
  }
  utl::info FLW 982 "eco: clock leaf [$net getName] split into [llength $groups] groups"
}
utl::info FLW 983 "eco: $leaf_count clock leaf buffers added"
