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

# the buffer is made and joined in the database, since insert_buffer crashed in its legalisation
# after the fillers were taken out (signal 8 in pointOffMacro); the later legalisation places it
proc delay_leaf {block leaf master index} {
  set buffer [odb::dbInst_create $block $master leaf_delay_$index]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block leaf_delay_net_$index]
  $net setSigType CLOCK
  set input [$leaf findITerm A]
  set parent [$input getNet]
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $leaf_buffer]
set leaves [leaf_sinks $block]
set before [dict create]
dict for {leaf pins} $leaves {
  dict set before $leaf [leaf_arrival $pins]
}

# a buffer in front of one leaf takes that leaf's load off its parent, which then clocks the
# sibling leaves earlier, so the leaves are measured again after each round
set added [dict create]
set inserted 0
for {set round 0} {$round < $leaf_buffers_max} {incr round} {
  set arrivals [dict create]
  dict for {leaf pins} $leaves {
    dict set arrivals $leaf [leaf_arrival $pins]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set early 0
  dict for {leaf arrival} $arrivals {
    if {$arrival >= $latest - $leaf_spread} continue
    delay_leaf $block [$block findInst $leaf] $master [incr inserted]
    dict incr added $leaf
    incr early
  }
  if {!$early} break
}

global_connect

# edits made in the database leave the estimate of global routing inconsistent (EST-0104), so the
# new nets are estimated from placement until they are routed, and the extracted wires are read back
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
dict for {leaf count} $added {
  utl::info FLW 978 [format "eco: %s clocks its %d registers at %.1f ps, %d buffers in front: %.1f ps" \
    $leaf [llength [dict get $leaves $leaf]] [dict get $before $leaf] $count [leaf_arrival [dict get $leaves $leaf]]]
}
set arrivals [lmap pins [dict values $leaves] {leaf_arrival $pins}]
utl::info FLW 979 [format "eco: %d leaf delay buffers, leaves from %.1f to %.1f ps" $inserted \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
