# early leaves of the registers' tree get delay buffers behind their leaf buffers, until each clocks its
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
# after the fillers were taken out (signal 8 in pointOffMacro); the later legalisation places it.
# It goes behind the leaf buffer (or the delay buffer last put there) and takes over the leaf's
# net with its registers, so that the parent net keeps its pins and its extracted wires. The
# leaf's net is then estimated from placement (see read_leaf_parasitics): a buffer put in front of
# the leaf instead left the parent's extracted wires without the new pin (STA-1651), and the
# leaves behind it came out up to 50 ps later at sign-off than on this estimate (run top-eco-3,
# hold -4.5 ps at SS)
proc delay_leaf {block leaf master index} {
  set net [$block findNet [dict get $::eco_leaf_nets [$leaf getName]]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master leaf_delay_$index]
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set link [odb::dbNet_create $block leaf_delay_net_$index]
  $link setSigType CLOCK
  $driver disconnect
  $driver connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
}

# the leaves' nets, whose drivers change, are left out of the extracted parasitics that are read
# back and keep their placement estimate (their registers lie within about 24 um); every other
# net keeps its extracted wires. This is done after every round
source [file join [file dirname [info script]] ../../scripts/eco_spef.tcl]

proc read_leaf_parasitics {} {
  estimate_parasitics -placement
  set spef $::env(OBJECTS_DIR)/eco_clock.spef
  spef_without $::env(ECO_SOURCE)/6_final.spef $spef $::eco_leaf_delayed
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $leaf_buffer]
set leaves [leaf_sinks $block]
set ::eco_leaf_nets [dict create]
dict for {leaf pins} $leaves {
  dict set ::eco_leaf_nets $leaf [[[[$block findInst $leaf] findITerm Y] getNet] getName]
}
set ::eco_leaf_delayed [dict create]
set before [dict create]
dict for {leaf pins} $leaves {
  dict set before $leaf [leaf_arrival $pins]
}

# the leaves are measured again after each round, on the placement estimate of the nets changed so far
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
    dict set ::eco_leaf_delayed [dict get $::eco_leaf_nets $leaf] 1
    dict incr added $leaf
    incr early
  }
  if {!$early} break
  read_leaf_parasitics
}

global_connect

# edits made in the database leave the estimate of global routing inconsistent (EST-0104), so the
# new nets and the delayed leaves' nets are estimated from placement until they are routed, and
# the other extracted wires are read back
read_leaf_parasitics
dict for {leaf count} $added {
  utl::info FLW 978 [format "eco: %s clocks its %d registers at %.1f ps, %d buffers behind it: %.1f ps" \
    $leaf [llength [dict get $leaves $leaf]] [dict get $before $leaf] $count [leaf_arrival [dict get $leaves $leaf]]]
}
set arrivals [lmap pins [dict values $leaves] {leaf_arrival $pins}]
utl::info FLW 979 [format "eco: %d leaf delay buffers, leaves from %.1f to %.1f ps" $inserted \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
