source $::env(FLOW_ROOT)/barcoo_sf/repair_buffers.tcl
source $::env(FLOW_ROOT)/common/clock_tree.tcl

# the tree builder clocked the crossbar 150 ps after the banks, whatever their views said of
# their own insertion, so the partitions' clock pins are held off the tree and hung here from
# the clock port; the top's registers are then delayed to the crossbar's own registers, since
# nearly all of their paths run to or from the crossbar
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set_propagated_clock [all_clocks]

proc insertion {master} {
  set stream [open $::env(ABSTRACTS)/${master}_slow.lib]
  set text [read $stream]
  close $stream
  set clock [string first {pin("clk")} $text]
  set arc [string first max_clock_tree_path $text $clock]
  regexp {values\("([0-9.]+)"\)} [string range $text $arc end] -> value
  return $value
}

proc new_buffer {master name input output x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# partitions from the clock port, one buffer each halfway along the route to the pin; an upper bank's
# pin lies across the crossbar from the port, where the top has only M7 and no rows, so it gets a
# second buffer next to its pin in the channel above the crossbar: driven from below the crossbar,
# bank 1's pin was reached 240 ps after its buffer at FF with 0.72 ns of slew (run top-route-7), and
# the tree's hold repair, which timed that wire as a straight line, left 241 hold misses into it
set xbar_top [expr {round(([lindex $::env(XBAR_ORIGIN) 1] + $::env(XBAR_HEIGHT)) * $dbu)}]
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set reference ""
set count 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set net [odb::dbNet_create $block "partition_clock_$count"]
  $net setSigType CLOCK
  new_buffer $buffer_master "partition_clock_buffer_$count" $port_net $net \
    [expr {($port_x + $pin_x) / 2}] [expr {($port_y + $pin_y) / 2}]
  if {$pin_y > $xbar_top} {
    set near [odb::dbNet_create $block "partition_clock_near_$count"]
    $near setSigType CLOCK
    new_buffer $buffer_master "partition_clock_near_buffer_$count" $net $near $pin_x [expr {$pin_y - round(3 * $dbu)}]
    $iterm connect $near
  } else {
    $iterm connect $net
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "sf_xbar"} {
    set reference $iterm
  }
  incr count
}

# the registers' tree, moved behind a chain of buffers at its root
set root_loads {}
foreach iterm [$port_net getITerms] {
  if {![string match partition_clock_buffer_* [[$iterm getInst] getName]]} {
    lappend root_loads $iterm
  }
}
set chain_net [odb::dbNet_create $block "register_clock_chain"]
$chain_net setSigType CLOCK
foreach iterm $root_loads {
  $iterm disconnect
  $iterm connect $chain_net
}
set first [new_buffer $delay_master "register_clock_delay_0" $port_net $chain_net $port_x [expr {$port_y + round(2 * $dbu)}]]
detailed_placement
estimate_parasitics -placement

set target [expr {[pin_arrival $reference] + [insertion sf_xbar]}]
set mean [register_mean]
set added 1
while {$mean < $target - 10 && $added < $::env(REGISTER_CLOCK_DELAYS)} {
  set net [odb::dbNet_create $block "register_clock_chain_$added"]
  $net setSigType CLOCK
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  set first [new_buffer $delay_master "register_clock_delay_$added" $port_net $net $port_x [expr {$port_y + round(2 * $dbu)}]]
  incr added
  detailed_placement
  estimate_parasitics -placement
  set mean [register_mean]
}
utl::info FLW 943 [format "cts: registers behind %d buffers at %.0f ps, crossbar registers at %.0f ps" $added $mean $target]
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  utl::info FLW 944 [format "cts: %s/%s clock pin at %.0f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [pin_arrival $iterm]]
}

repair_after_tree
