# sram inputs fed through the channel mouths
# a net that reaches more than one sram (write data, row, write enable) gets a buffer for each
# channel at its mouth, which drives that channel's sram pins, so that the rest of the net
# stays in the band; the placement estimate would otherwise draw its tree straight across the
# srams, which the router can't follow, and timing-driven placement would buffer it there.
# the buffers go in ahead of global placement, and their nets are kept from its buffer removal
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

# pin edge and facing direction of every sram
set edges {}
set band_top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    dict set edges $inst [list [$box xMax] 1]
  } else {
    dict set edges $inst [list [$box xMin] -1]
  }
  if {$band_top eq "" || [$box yMin] < $band_top} {
    set band_top [$box yMin]
  }
}

# a channel is known by its centre, or by the pin edge of a column that faces the open logic region
proc channel_of {inst edges channel site} {
  lassign [dict get $edges $inst] x direction
  dict for {other other_edge} $edges {
    lassign $other_edge other_x other_direction
    if {$other_direction == -$direction && abs($other_x - ($x + $direction * $channel)) <= $site} {
      return [expr {($x + $other_x) / 2}]
    }
  }
  return $x
}

# the srams' clock is left to the tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set fed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set clocked 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $clock_ports} {
      set clocked 1
    }
  }
  if {$clocked} continue
  set srams 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $edges [$iterm getInst]]} {
      incr srams
    }
  }
  if {$srams > 1} {
    lappend fed [$net getName]
  }
}

set count 0
foreach name $fed {
  set net [get_nets $name]
  set groups {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[dict exists $edges $inst]} {
      dict lappend groups [channel_of $inst $edges $channel $site] $pin
    }
  }
  dict for {x pins} $groups {
    set location [list [expr {double($x) / $dbu}] [expr {double($band_top) / $dbu - 1.0}]]
    insert_buffer -buffer_cell $::env(CHANNEL_FEED_BUFFER) -net $net -load_pins $pins \
      -buffer_name channel_feed_$count -net_name channel_net_$count -location $location
    incr count
  }
}
if {$count} {
  set_dont_touch [get_nets channel_net_*]
}
utl::info FLW 941 "channel feed: [llength $fed] nets, $count buffers at the channel mouths"

# the buffers of a channel stand in the rows just below its mouth, fixed through global
# placement, which would otherwise move them out of the band; an open column side takes
# them beside its pin edge
set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spread [expr {$channel - 2 * $halo}]
set mouths {}
foreach inst [$block getInsts] {
  if {![string match channel_feed_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[dict exists $edges [$iterm getInst]]} {
      set sram [$iterm getInst]
      break
    }
  }
  set x [channel_of $sram $edges $channel $site]
  if {$x == [lindex [dict get $edges $sram] 0]} {
    set x [expr {$x + [lindex [dict get $edges $sram] 1] * ($halo + $spread / 2)}]
  }
  dict lappend mouths $x [list [$inst getName] $inst]
}
dict for {x buffers} $mouths {
  set from [expr {[$core xMin] + (($x - $spread / 2 - [$core xMin]) / $site) * $site}]
  set left $from
  set y [expr {$band_top - $row_height}]
  foreach buffer [lsort -dictionary -index 0 $buffers] {
    set inst [lindex $buffer 1]
    set step [expr {[[$inst getMaster] getWidth] + $site}]
    if {$left + $step > $from + $spread} {
      set left $from
      set y [expr {$y - $row_height}]
    }
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    set left [expr {$left + $step}]
  }
}
