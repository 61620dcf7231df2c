# early leaves of the registers' tree get delay buffers in front of them, until each clocks its
# registers within the spread below of the latest leaf at SS. The tree came out with its leaves
# from -63 to +44 ps around the registers' mean on the extracted wires (run top-route-19), against
# the port-skew window of 44.5 ps, since the routes of its upper levels round the crossbar and down
# the strips differ by up to 120 um from the tree's estimate
set leaf_spread 50
set leaf_buffer BUFx4f_ASAP7_75t_L
set leaf_buffers_max 8

proc leaf_sinks {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [[$iterm getInst] getName] [$inst getName]/CLK
      }
    }
  }
  return $leaves
}

proc leaf_arrival {pins} {
  set total 0.0
  foreach name $pins {
    set total [expr {$total + [get_property [sta::find_pin $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves [leaf_sinks $block]
set before [dict create]
dict for {leaf pins} $leaves {
  dict set before $leaf [leaf_arrival $pins]
}

# a buffer in front of one leaf takes that leaf's load off its parent, which then clocks the
# sibling leaves earlier, so the leaves are measured again after each round
set added [dict create]
for {set round 0} {$round < $leaf_buffers_max} {incr round} {
  set arrivals [dict create]
  dict for {leaf pins} $leaves {
    dict set arrivals $leaf [leaf_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early 0
  dict for {leaf arrival} $arrivals {
    if {$arrival >= $latest - $leaf_spread} continue
    lassign [[$block findInst $leaf] getLocation] x y
    set buffer [insert_buffer -buffer_cell $leaf_buffer -load_pins [list $leaf/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name leaf_delay_ -net_name leaf_delay_net_]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    dict incr added $leaf
    incr early
  }
  if {!$early} break
}

set inserted 0
dict for {leaf count} $added {
  incr inserted $count
  utl::info FLW 978 [format "eco: %s clocks its %d registers at %.1f ps, %d buffers in front: %.1f ps" \
    $leaf [llength [dict get $leaves $leaf]] [dict get $before $leaf] $count [leaf_arrival [dict get $leaves $leaf]]]
}
set arrivals [lmap pins [dict values $leaves] {leaf_arrival $pins}]
utl::info FLW 979 [format "eco: %d leaf delay buffers, leaves from %.1f to %.1f ps" $inserted \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
