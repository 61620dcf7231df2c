# clock leaves of the routed tree, in two steps.
#
# A register far from its leaf buffer moves to the nearest leaf buffer of the same clock (the
# same net above the tree's buffers) whose registers are clocked within 10 ps of its own leaf's:
# the tree builder hung g_bank[2].u_command.cmd_valid on a leaf 93 um to its west, whose wire made
# it the port registers' latest (55 ps after their mean at SS, xbar-route-2), and a group buffer of
# its own at the register (xbar-eco-7) pulled the parent net 130 um east, to 60 ps.
#
# Leaves whose far registers see more than the clock slew limit are then split: the sinks are
# halved along the longer side of their spread until each group spans at most 24 um (with the
# leaf buffer, for the first cut), the group nearest the leaf buffer stays on it, and every
# other group gets a buffer of the same cell at its centre, driven from the leaf buffer's own
# input, so that no stage is added. The limit holds at the typical corner (60 ps), where these
# pins read 93 to 98% of the slow corner's slew.
#
# Every net whose pins change here is timed on its global route from then on (see eco_repair.tcl),
# and the clock nets routed again go on M5 and M6: the incremental route put a write-ordering
# leaf's 80 um run on M4 where the tree's route had it on M6, and its registers' slew rose from
# under the limit to 94 ps at TT (xbar-eco-7)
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


# leaf buffers and the net above the tree's buffers that feeds each
proc clock_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# the clock pin of a register or a clock gate
proc clock_sink {iterm} {
  return [expr {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set rehome_distance [expr {40 * $dbu}]
set rehome_window 10.0
set leaf_info [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[clock_sink $iterm]} {
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $pins]} continue
  dict set leaf_info [$net getName] [list [clock_root [[$inst findITerm A] getNet]] {*}[centre $inst] \
    [mean_arrival $pins]]
}

set rehomed 0
dict for {name info} $leaf_info {
  lassign $info root driver_x driver_y arrival
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![clock_sink $iterm]} continue
    lassign [centre [$iterm getInst]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $rehome_distance} continue
    set best ""
    set best_distance [expr {$distance / 2}]
    dict for {other other_info} $leaf_info {
      lassign $other_info other_root other_x other_y other_arrival
      if {$other eq $name || $other_root ne $root || abs($other_arrival - $arrival) > $rehome_window} continue
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr rehomed
    utl::info FLW 985 [format "eco: %s moves from %s (%.1f um, %.1f ps) to %s (%.1f um, %.1f ps)" \
      [[$iterm getInst] getName] $name [expr {$distance / double($dbu)}] $arrival $best \
      [expr {$best_distance / double($dbu)}] [lindex [dict get $leaf_info $best] 3]]
  }
}
utl::info FLW 986 "eco: $rehomed registers moved to a nearer leaf of their clock"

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

# the clock nets that the steps above changed, and any that the repair changes, are routed on M5
# and M6 (see above)
set_routing_layers -clock M5-M6
