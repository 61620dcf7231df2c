# nets across the sram columns and along the pin channels of a placed or routed bank:
# openroad -no_init -exit scripts/sram_cuts.tcl with CUTS_DB set
read_db $::env(CUTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

# columns of srams, by their x extent
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box xMin]
  set pins_east [expr {[$inst getOrient] in {MY R180}}]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] x1 y1 x2 y2 east names
    dict set columns $key [list $x1 [expr {min($y1, [$box yMin])}] $x2 [expr {max($y2, [$box yMax])}] $east [concat $names [$inst getName]]]
  } else {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_east [list [$inst getName]]]
  }
}
set columns [lsort -integer -index 0 [dict values $columns]]
set band_top [tcl::mathfunc::min {*}[lmap column $columns {lindex $column 1}]]

# pin channels: from a column's pin edge to the next column or to the core edge
set channels {}
foreach column $columns {
  lassign $column x1 y1 x2 y2 east
  if {$east} {
    set from $x2
    set to [$core xMax]
    foreach other $columns {
      if {[lindex $other 0] >= $x2} {
        set to [expr {min($to, [lindex $other 0])}]
      }
    }
  } else {
    set to $x1
    set from [$core xMin]
    foreach other $columns {
      if {[lindex $other 2] <= $x1} {
        set from [expr {max($from, [lindex $other 2])}]
      }
    }
  }
  dict set channels "$from $to" [list $from $to]
}
set channels [lsort -integer -index 0 [dict values $channels]]

# pin positions of every signal net
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] > 1} {
    lappend nets $points
  }
}
puts "[llength $nets] signal nets, band top at [um $band_top] um"

# horizontal tracks below the band top at every column, where the srams leave no other way across
proc band_tracks {} {
  global block tech core band_top
  set count 0
  foreach layer_name {M2 M4} {
    foreach y [[$block findTrackGrid [$tech findLayer $layer_name]] getGridY] {
      if {$y > [$core yMin] && $y < $band_top} {
        incr count
      }
    }
  }
  return $count
}

# a net spans a column when it has pins on both sides; one whose pins all lie above the band
# top would have to cross the srams, and the router takes it down a channel and back instead
puts "\ncolumn x (um)        srams                  spanning  above band  band tracks"
set tracks [band_tracks]
foreach column $columns {
  lassign $column x1 y1 x2 y2 east names
  set spanning 0
  set above 0
  foreach points $nets {
    set west 0
    set east_side 0
    set low 0
    foreach point $points {
      lassign $point x y
      if {$x < $x1} { set west 1 }
      if {$x > $x2} { set east_side 1 }
      if {$y < $y1} { set low 1 }
    }
    if {$west && $east_side} {
      incr spanning
      if {!$low} {
        incr above
      }
    }
  }
  set ways [lmap name $names {regsub {^g_way\\?\[(\d+)\\?\].*} $name {\1}}]
  puts [format "%7s to %7s  ways %-16s %8d  %10d  %11d" [um $x1] [um $x2] [join [lsort -integer $ways] ,] $spanning $above $tracks]
}

# nets along a channel: at each height, those with a pin in the channel or on its sram edges
# above it and a pin anywhere below it, against the vertical tracks of the channel
proc vertical_tracks {from to} {
  global block tech
  set count 0
  foreach layer_name {M3 M5} {
    foreach x [[$block findTrackGrid [$tech findLayer $layer_name]] getGridX] {
      if {$x > $from && $x < $to} {
        incr count
      }
    }
  }
  return $count
}
set step [expr {round(6.0 * $dbu)}]
set edge [expr {round(0.1 * $dbu)}]
puts "\nchannel x (um)       worst height (um)  nets  vertical tracks (M3, M5)"
foreach channel $channels {
  lassign $channel from to
  set worst 0
  set worst_y $band_top
  for {set cut $band_top} {$cut < [$core yMax]} {incr cut $step} {
    set crossing 0
    foreach points $nets {
      set inside 0
      set below 0
      foreach point $points {
        lassign $point x y
        if {$x >= $from - $edge && $x <= $to + $edge && $y > $cut} { set inside 1 }
        if {$y < $cut} { set below 1 }
      }
      if {$inside && $below} {
        incr crossing
      }
    }
    if {$crossing > $worst} {
      set worst $crossing
      set worst_y $cut
    }
  }
  puts [format "%7s to %7s  %17s  %4d  %15d" [um $from] [um $to] [um $worst_y] $worst [vertical_tracks $from $to]]
}
