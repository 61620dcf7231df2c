set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]
source $::env(FLOW_ROOT)/common/clock_tree.tcl

# ungated nets of the tree below a root, through buffers, that clock flops or clock gates
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$master getType] eq "CORE" && [$master isSequential]} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# sram clocks
# each sram gets a buffer beside its clock pin, fed from the nearest ungated net of the tree whose
# driver stands in the band. A pin above the band is reached only down its channel and along the
# band, so a driver in the answer slots' fence looked near but was routed about twice as far
# (bank-v2-grt-6: way 8 clocked 131 ps after the registers' mean at FF)
set band_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set y [[$inst getBBox] yMin]
    if {$band_top eq "" || $y < $band_top} {
      set band_top $y
    }
  }
}

set count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [tree_leaves $root] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    if {$y >= $band_top} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $root
  }

  set macro [$iterm getInst]
  set bbox [$macro getBBox]
  set side [expr {$pin_x > ([$bbox xMin] + [$bbox xMax]) / 2 ? 1 : -1}]
  set x [expr {$pin_x + $side * round(2.5 * $dbu)}]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  $iterm connect $net
  incr count
  # a pin far up its channel gets a second buffer at the channel's mouth, which the tree net
  # reaches in the band and which drives the wire up the channel. Hung straight on the tree, that
  # wire loaded the tree's first levels: in bank-v6 four chains fed from clknet_0_clk_regs and
  # clknet_1_1_0_clk_regs ran up two channels to y 119 um, and on the global routes one leaf
  # buffer read 170 ps after its driver at FF, which the repair after global routing answered
  # with 1,603 setup and 476 hold endpoints; with the buffer at the mouth the same placement
  # read -24.1 ps and hold -42.1 ps at global route, in place of -106.1 ps and -114.7 ps
  set first $buffer
  set first_y $pin_y
  set mouth_y [expr {$band_top + round($::env(MACRO_CLOCK_MOUTH) * $dbu)}]
  if {$pin_y - $mouth_y > round($::env(MACRO_CLOCK_FEED_DISTANCE) * $dbu)} {
    set feed_net [odb::dbNet_create $block "macro_clock_$count"]
    $feed_net setSigType CLOCK
    set feed [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
    [$feed findITerm Y] connect $feed_net
    [$buffer findITerm A] connect $feed_net
    $feed setLocation $x $mouth_y
    $feed setPlacementStatus PLACED
    incr count
    set first $feed
    set first_y $mouth_y
  }
  [$first findITerm A] connect $best
  set ::macro_clock_chain([$macro getName]) [list $iterm $first $best $x $first_y [expr {$first eq $buffer ? 1 : 2}]]
}
detailed_placement
estimate_parasitics -placement
set mean [register_mean]

# a leaf is already clocked at about the mean, and the wire up the channel and the sram's buffers
# add some 80 ps, so a chain that comes out late is fed one tree buffer further up, at most
# three times; one that comes out early gets buffers in front of it
foreach name [array names ::macro_clock_chain] {
  lassign $::macro_clock_chain($name) iterm first source x y buffers
  set arrival [pin_arrival $iterm]
  set raised 0
  while {$arrival > $mean + 15 && $raised < 3} {
    set driver [net_driver $source]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set source [[$driver findITerm A] getNet]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $source
    incr raised
    estimate_parasitics -placement
    set arrival [pin_arrival $iterm]
  }
  set ::macro_clock_chain($name) [list $iterm $first $source $x $y $buffers $raised]
}
set mean [register_mean]

foreach name [array names ::macro_clock_chain] {
  lassign $::macro_clock_chain($name) iterm first source x y buffers raised
  set arrival [pin_arrival $iterm]
  set added 0
  while {$arrival < $mean - 15 && $added < 4} {
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
    [$first findITerm A] disconnect
    [$first findITerm A] connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set first $buffer
    incr count
    incr added
    detailed_placement
    estimate_parasitics -placement
    set arrival [pin_arrival $iterm]
  }
  utl::info FLW 942 [format "cts: %s clocked from %s, %d levels up, %d buffers, %.0f ps against a mean of %.0f ps" \
    $name [$source getName] $raised [expr {$added + $buffers}] $arrival $mean]
}

repair_after_tree

# wide nets split by place
# repair buffers a broadcast net (cfg_inject_load) as one wide net, whose slew holds with placement
# parasitics but not once it is routed, so the loads of every net above the limit are cut into
# groups that lie side by side, each behind a buffer of its own
set limit $::env(CTS_MAX_FANOUT)
set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $limit} {
    lappend wide [$net getName]
  }
}

set count 0
foreach name $wide {
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set entries {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend entries [list $x $y $pin]
  }
  set entries [lsort -integer -index 0 $entries]
  set groups [expr {([llength $entries] + $limit / 2 - 1) / ($limit / 2)}]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * [llength $entries] / $groups}]
    set last [expr {($group + 1) * [llength $entries] / $groups - 1}]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry [lrange $entries $first $last] {
      lassign $entry x y pin
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength $pins]
    set location [list [expr {double($sum_x) / $size / $dbu}] [expr {double($sum_y) / $size / $dbu}]]
    insert_buffer -buffer_cell $::env(CTS_SPLIT_BUFFER) -net $net -load_pins $pins \
      -buffer_name split_buffer_$count -net_name split_net_$count -location $location
    incr count
  }
  utl::info FLW 952 "cts: $name split into $groups groups"
}
if {$count} {
  detailed_placement
  estimate_parasitics -placement
}
