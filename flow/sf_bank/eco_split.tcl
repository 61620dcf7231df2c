# an ECO step of the bank's last round: a net whose far loads come within the slew margin of the
# limit on their extracted wires gets a buffer for its far loads, placed among them. The repair's
# own slew fix buffers on the net's placement estimate, which misses the routed wire, and left
# such a net as it was: in bank-v8-fix-1 the 27-load decode net net3464, from x = 49 um to loads
# between x = 61 and 136 um along the band's south edge, kept 411 ps of slew at its far loads after
# the repair had counted it among its 2 slew violations, and sign-off read 18 pins over the limit
# and the setup miss of -50.7 ps through those loads.
# Loads farther from the driver than half the farthest one's distance (Manhattan) go to the new
# buffer, which stands at the nearest of them, so that the driver's wire and the buffer's are of
# about the same length; the rest stay on the driver's net. With the buffer at the far loads'
# centroid (114.7 um, bank-v8-fix-2) net3464 kept 65 um of wire to it, which read 262 ps of slew
# and 87 ps of wire delay at its input, and sign-off read -23.6 ps at way 9's wd_in[25].
# ($block, $dbu, $kept_nets, $pins_before and setup_case_analysis are the ECO script's own.)
set split_cell $::env(ECO_SPLIT_BUFFER)
set split_slew $::env(ECO_SPLIT_SLEW)
set split_min_loads 8
set kept_names [lmap net $kept_nets {string map {\\ {}} $net}]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets with a load pin over the bound: each load pin's worst slew at any corner (ps)
set split_nets {}
foreach sta_net [get_nets *] {
  set net [sta::sta_to_db_net $sta_net]
  if {$net eq "NULL"} continue
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  if {[llength [$net getITerms]] < $split_min_loads + 1} continue
  if {[string map {\\ {}} [$net getName]] in $kept_names} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set worst 0.0
  set loads [get_pins -of_objects $sta_net -filter "direction==input"]
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $split_slew} {
    lappend split_nets [list $net $driver $loads $worst]
  }
}

# the placer is set up with every cell locked before the first insertion, since insert_buffer
# legalizes its cell and crashed in a session that had not placed yet (Opendp::pointOffMacro); the
# nets are estimated from placement while the cells go in, as in the hold step
if {[llength $split_nets]} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -placement
  global_route -start_incremental
}
set split_count 0
foreach entry $split_nets {
  lassign $entry net driver load_pins worst
  set name [$net getName]
  lassign [pin_center $driver] driver_x driver_y
  set far_distance 0
  set loads {}
  foreach pin $load_pins {
    lassign [pin_center [sta::sta_to_db_pin $pin]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $pin $x $y $distance]
    set far_distance [expr {max($far_distance, $distance)}]
  }
  set far {}
  set near_distance $far_distance
  foreach load $loads {
    lassign $load pin x y distance
    if {2 * $distance > $far_distance} {
      lappend far $pin
      if {$distance <= $near_distance} {
        set near_distance $distance
        set near_x $x
        set near_y $y
      }
    }
  }
  if {[llength $far] < 2 || [llength $far] == [llength $loads]} {
    utl::info FLW 960 [format "eco: %s (%.1f ps of slew) has no far group to split" $name $worst]
    continue
  }
  set x [expr {double($near_x) / $dbu}]
  set y [expr {double($near_y) / $dbu}]
  insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $x $y] \
    -buffer_name eco_split_$split_count -net_name eco_split_net_$split_count
  set cell [[sta::sta_to_db_pin [lindex $far 0]] getNet]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
      break
    }
  }
  # insert_buffer leaves the cell's supply pins on no net, unlike the repair's own cells
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  $cell setDoNotTouch 1
  utl::info FLW 960 [format "eco: %s (%.1f ps of slew): %d of its %d loads behind %s at (%.1f, %.1f) um" \
    $name $worst [llength $far] [llength $loads] [$cell getName] $x $y]
  incr split_count
}
utl::info FLW 968 "eco: $split_count nets split at their far loads"

# every net whose pins are unchanged keeps its extracted wires, and the changed nets their
# placement estimate; the new buffers are kept from the repairs
if {[llength $split_nets]} {
  source [file join [file dirname [info script]] ../../scripts/eco_spef.tcl]
  set changed_nets [nets_with_new_pins $block $pins_before]
  set spef $::env(OBJECTS_DIR)/eco_split.spef
  set left_out [spef_without $::env(ECO_SOURCE)/6_final.spef $spef $changed_nets]
  utl::info FLW 987 "eco: [dict size $changed_nets] nets with new pins estimated from placement, $left_out left out of the extracted parasitics"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
setup_case_analysis 1
report_worst_slack -max
setup_case_analysis 0
report_check_types -max_slew -violators
