# every signal pin is on the south edge toward the east end, on m5:
# the crossbar commands, then clock, reset, scan and configuration, then the results
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set track [$block findTrackGrid [$tech findLayer M5]]
set m5_pitch [expr {[lindex [$track getGridX] 1] - [lindex [$track getGridX] 0]}]
set pitch [expr {$m5_pitch * $::env(PIN_PITCH_TRACKS)}]

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [lmap port [get_ports -quiet $pattern] {get_name $port}]
    lappend names {*}[lsort -dictionary $ports]
  }
  return $names
}
set groups [list \
  [pin_names {cmd_*}] \
  [pin_names {clk rst_n scan_en scan_in* cfg_*}] \
  [pin_names {res_* scan_out*}]]

set total 0
foreach names $groups {
  incr total [llength $names]
}
# a sixth more room, and four pitches a group, for the supply straps between pins
set east [expr {[$die xMax] - round($::env(PIN_EAST_MARGIN) * $dbu)}]
set x [expr {$east - $total * $pitch * 7 / 6 - [llength $groups] * 4 * $pitch}]
foreach names $groups {
  set length [expr {[llength $names] * $pitch * 7 / 6 + 4 * $pitch}]
  set from [expr {double($x) / $dbu}]
  set to [expr {double($x + $length) / $dbu}]
  set_io_pin_constraint -pin_names $names -region bottom:$from-$to
  utl::info FLW 931 [format "pins: %d from %.2f to %.2f um" [llength $names] $from $to]
  set x [expr {$x + $length}]
}
