# nets that cross each vertical cut of a placed or routed database, against the horizontal tracks
# that cross it: openroad -exit scripts/net_cuts.tcl with CUTS_DB set (CUTS_COUNT cuts, 60 by default)
read_db $::env(CUTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set cuts [expr {[info exists ::env(CUTS_COUNT)] ? $::env(CUTS_COUNT) : 60}]
set core [$block getCoreArea]
set x_low [$core xMin]
set x_high [$core xMax]

# horizontal tracks of the signal layers, less those that the routing obstructions cover
set obstructions {}
foreach obstruction [$block getObstructions] {
  lappend obstructions [$obstruction getBBox]
}
proc tracks_at {x} {
  global block tech obstructions core
  set count 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    foreach y [$grid getGridY] {
      if {$y < [$core yMin] || $y > [$core yMax]} continue
      set blocked 0
      foreach box $obstructions {
        if {[[$box getTechLayer] getName] eq $layer_name && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr count
      }
    }
  }
  return $count
}

for {set i 0} {$i < $cuts} {incr i} {
  set crossing($i) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
    }
  }
  if {[llength $xs] < 2} continue
  set from [tcl::mathfunc::min {*}$xs]
  set to [tcl::mathfunc::max {*}$xs]
  for {set i 0} {$i < $cuts} {incr i} {
    set x [expr {$x_low + ($i + 0.5) * ($x_high - $x_low) / $cuts}]
    if {$from < $x && $to > $x} {
      incr crossing($i)
    }
  }
}

set worst 0
set worst_line ""
for {set i 0} {$i < $cuts} {incr i} {
  set x [expr {$x_low + ($i + 0.5) * ($x_high - $x_low) / $cuts}]
  set tracks [tracks_at $x]
  set ratio [expr {double($crossing($i)) / $tracks}]
  set line [format "cut x %7.2f um  nets %5d  horizontal tracks %5d  ratio %.2f" [expr {$x / double($dbu)}] $crossing($i) $tracks $ratio]
  puts $line
  if {$ratio > $worst} {
    set worst $ratio
    set worst_line $line
  }
}
puts "worst $worst_line"
