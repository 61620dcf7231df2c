# every signal pin is on the south edge, which faces the crossbar in all four copies, on m5;
# from west to east: configuration and scan, the crossbar commands, clock and reset, the
# results, the mirror link, and the answer heads with their take inputs beneath the fence on
# the open side, where the answer slots stand
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set track [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [expr {[lindex [$track getGridX] 1] - [lindex [$track getGridX] 0]}]
set pitch [expr {$m5_pitch * $::env(PIN_PITCH_TRACKS)}]

proc pin_names {patterns {except {}}} {
  set names {}
  foreach pattern $patterns {
    set ports [lmap port [get_ports -quiet $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary [lsearch -all -inline -not -glob $ports $except]]
  }
  return $names
}
set west_groups [list [pin_names {cfg_* scan_*}]]
set middle_groups [list [pin_names {cmd_*} cmd_answer_take*] [pin_names {clk rst_n}] [pin_names {res_*} res_answer_*]]
set east_groups [list [pin_names {mirror_in_*}] [pin_names {mirror_out_*}] [pin_names {cmd_answer_take* res_answer_*}]]

# a port of no group goes to the west end
set grouped [concat {*}$west_groups {*}$middle_groups {*}$east_groups]
set others {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
    lappend others [$bterm getName]
  }
}
if {[llength $others]} {
  utl::warn FLW 933 "pins: [llength $others] ports of no group at the west end, first [lrange $others 0 3]"
  lset west_groups 0 [concat [lindex $west_groups 0] $others]
}

# a sixth more room, and four pitches a group, for the supply straps between pins
proc stretch {names pitch} {
  if {![llength $names]} {
    return 0
  }
  return [expr {[llength $names] * $pitch * 7 / 6 + 4 * $pitch}]
}
proc total {groups pitch} {
  set length 0
  foreach names $groups {
    incr length [stretch $names $pitch]
  }
  return $length
}

# the commands and results are centred on the edge, and the row moves west only if the
# answer heads would otherwise come closer to the east edge than the margin
set middle [expr {round([$die xMax] * $::env(PIN_MIDDLE))}]
set x [expr {$middle - [total $middle_groups $pitch] / 2 - [total $west_groups $pitch]}]
set east [expr {[$die xMax] - round($::env(PIN_EAST_MARGIN) * $dbu)}]
set end [expr {$x + [total [concat $west_groups $middle_groups $east_groups] $pitch]}]
if {$end > $east} {
  set x [expr {$x - ($end - $east)}]
}
if {$x < [$die xMin]} {
  utl::error FLW 932 "pins: the south edge is too short for [llength [concat {*}$west_groups {*}$middle_groups {*}$east_groups]] pins"
}

foreach names [concat $west_groups $middle_groups $east_groups] {
  if {![llength $names]} {
    continue
  }
  set length [stretch $names $pitch]
  set from [expr {double($x) / $dbu}]
  set to [expr {double($x + $length) / $dbu}]
  set_io_pin_constraint -pin_names $names -region bottom:$from-$to
  utl::info FLW 931 [format "pins: %d from %.2f to %.2f um" [llength $names] $from $to]
  set x [expr {$x + $length}]
}
