# openroad -no_init -exit scripts/layout_figures.tcl with LAYOUT_OUT and LAYOUT_DBS, a list of LEVEL:STAGE:DATABASE
# (STAGE floorplan or final, the top's final database as barcoo_sf:final); utilization, Vt mix, keep-out and channels
set started [clock seconds]
set summary [open $::env(LAYOUT_OUT) w]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc stop {text} {
  note "layout figures: FAIL, $text"
  close $::summary
  exit 1
}

source [file join [file dirname [info script]] vt_mix.tcl]

set blocks {}
foreach entry $::env(LAYOUT_DBS) {
  if {![regexp {^([^:]+):(floorplan|final):(.+)$} $entry -> level stage path]} {
    stop "unread entry '$entry', not LEVEL:floorplan|final:DATABASE"
  }
  if {![file readable $path]} {
    stop "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    stop "$path holds [$block getName], not $level"
  }
  dict set blocks $level $stage $block
  dict set sources $level $stage $path
}
foreach level [dict keys $blocks] {
  if {![dict exists $blocks $level final]} {
    stop "no final database of $level"
  }
}
if {![dict exists $blocks barcoo_sf final]} {
  stop "no final database of the top"
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc box {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc intersection {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return {}
  }
  list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]
}

# hard placement blockages inside the core, which the specification takes out of the core area
proc keepouts {block} {
  set core [box [$block getCoreArea]]
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set inside [intersection $core [box [$blockage getBBox]]]
    if {[llength $inside]} {
      lappend found $inside
    }
  }
  return $found
}

# utilization: standard cells and taps, and macros, over the core less the keep-outs; fill left out
proc utilization {block} {
  lassign [box [$block getCoreArea]] cx1 cy1 cx2 cy2
  set area [expr {double($cx2 - $cx1) * ($cy2 - $cy1)}]
  foreach keepout [keepouts $block] {
    lassign $keepout kx1 ky1 kx2 ky2
    set area [expr {$area - double($kx2 - $kx1) * ($ky2 - $ky1)}]
  }
  set cells 0.0
  set macros 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isFiller]} {
      continue
    }
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } else {
      set cells [expr {$cells + $size}]
    }
  }
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  list [expr {($cells + $macros) / $area}] [expr {$cells / $dbu2}] [expr {$macros / $dbu2}] [expr {$area / $dbu2}]
}

# utilization of every partition, at floorplan and as built
note "utilization: cells and taps, and macros, over the core less hard placement blockages; fill left out"
note [format "%-10s %-10s %10s %12s %12s %12s  %s" level stage percent cells_um2 macros_um2 core_um2 database]
foreach level [dict keys $blocks] {
  if {$level eq "barcoo_sf"} {
    continue
  }
  foreach stage {floorplan final} {
    if {![dict exists $blocks $level $stage]} {
      continue
    }
    lassign [utilization [dict get $blocks $level $stage]] value cells macros core
    note [format "%-10s %-10s %10.2f %12.1f %12.1f %12.1f  %s" $level $stage [expr {100 * $value}] $cells $macros $core \
      [dict get $sources $level $stage]]
    note [format "figure utilization %s %s %.2f" $level $stage [expr {100 * $value}]]
  }
  if {![dict exists $blocks $level floorplan]} {
    stop "no floorplan database of $level, so its utilization at floorplan is not measured"
  }
}

# vt mix of every level's own cells, and of the slice with each partition counted as often as the top places it
note ""
note "vt mix: cells with a signal pin, macros aside"
set top [dict get $blocks barcoo_sf final]
set placed {}
foreach instance [$top getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] && [dict exists $blocks [$master getName]]} {
    dict incr placed [$master getName]
  }
}
note [format "%-10s %6s %8s %8s %8s %8s %8s %8s" level copies cells SLVT LVT RVT other SLVT_pct]
set slice {}
foreach level [dict keys $blocks] {
  set counts [vt_counts [dict get $blocks $level final]]
  set total [vt_total $counts]
  set copies [expr {$level eq "barcoo_sf" ? 1 : ([dict exists $placed $level] ? [dict get $placed $level] : 0)}]
  if {!$copies} {
    stop "the top places no $level"
  }
  note [format "%-10s %6d %8d %8d %8d %8d %8d %8.1f" $level $copies $total [dict get $counts SLVT] [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts other] [expr {100.0 * [dict get $counts SLVT] / $total}]]
  note [format "figure slvt %s %.1f" $level [expr {100.0 * [dict get $counts SLVT] / $total}]]
  dict for {flavour count} $counts {
    dict incr slice $flavour [expr {$copies * $count}]
  }
}
set total [tcl::mathop::+ {*}[dict values $slice]]
note [format "%-10s %6s %8d %8d %8d %8d %8d %8.1f" slice - $total [dict get $slice SLVT] [dict get $slice LVT] \
  [dict get $slice RVT] [dict get $slice other] [expr {100.0 * [dict get $slice SLVT] / $total}]]
note [format "figure slvt slice %.1f" [expr {100.0 * [dict get $slice SLVT] / $total}]]

# partitions on the die, and the channels between facing ones and to the die's edges
note ""
set die [box [$top getDieArea]]
lassign $die dx1 dy1 dx2 dy2
note [format "die %.3f x %.3f um" [um $top [expr {$dx2 - $dx1}]] [um $top [expr {$dy2 - $dy1}]]]
set partitions {}
foreach instance [$top getInsts] {
  if {[[$instance getMaster] isBlock] && [dict exists $blocks [[$instance getMaster] getName]]} {
    lappend partitions $instance
    lassign [box [$instance getBBox]] x1 y1 x2 y2
    note [format "partition %-8s %-8s %-5s x %.3f to %.3f, y %.3f to %.3f" [$instance getName] [[$instance getMaster] getName] \
      [$instance getOrient] [um $top $x1] [um $top $x2] [um $top $y1] [um $top $y2]]
  }
}
note [format "%-22s %-10s %10s" between direction width_um]
foreach a $partitions {
  lassign [box [$a getBBox]] ax1 ay1 ax2 ay2
  foreach direction {east north west south} {
    set nearest ""
    foreach b $partitions {
      if {$a eq $b} {
        continue
      }
      lassign [box [$b getBBox]] bx1 by1 bx2 by2
      switch $direction {
        east { set facing [expr {$by1 < $ay2 && $ay1 < $by2 && $bx1 >= $ax2}]; set gap [expr {$bx1 - $ax2}] }
        north { set facing [expr {$bx1 < $ax2 && $ax1 < $bx2 && $by1 >= $ay2}]; set gap [expr {$by1 - $ay2}] }
        west { set facing [expr {$by1 < $ay2 && $ay1 < $by2 && $ax1 >= $bx2}]; set gap [expr {$ax1 - $bx2}] }
        south { set facing [expr {$bx1 < $ax2 && $ax1 < $bx2 && $ay1 >= $by2}]; set gap [expr {$ay1 - $by2}] }
      }
      if {$facing && ($nearest eq "" || $gap < [lindex $nearest 1])} {
        set nearest [list [$b getName] $gap]
      }
    }
    if {$nearest ne ""} {
      lassign $nearest other gap
      if {$direction in {east north}} {
        note [format "%-22s %-10s %10.3f" "[$a getName]-$other" $direction [um $top $gap]]
        note [format "figure channel %s-%s %.3f" [$a getName] $other [um $top $gap]]
      }
      continue
    }
    switch $direction {
      east { set gap [expr {$dx2 - $ax2}] }
      north { set gap [expr {$dy2 - $ay2}] }
      west { set gap [expr {$ax1 - $dx1}] }
      south { set gap [expr {$ay1 - $dy1}] }
    }
    if {$gap > 0} {
      note [format "%-22s %-10s %10.3f" "[$a getName]-die" $direction [um $top $gap]]
      note [format "figure strip %s-%s %.3f" [$a getName] $direction [um $top $gap]]
    }
  }
}

# keep-outs: the top's own and each partition's, on the die, with their centre as a share of the die
note ""
note [format "%-10s %-22s %9s %9s %9s %9s %8s %8s %6s" level holds x1_um y1_um x2_um y2_um x_pct y_pct cells]
set found 0
proc inside_cells {block keepout} {
  set count 0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || ![$instance isPlaced]} {
      continue
    }
    if {[llength [intersection $keepout [box [$instance getBBox]]]]} {
      incr count
    }
  }
  return $count
}
# a box of a partition in die coordinates, through the partition's orientation
proc on_die {instance block box} {
  lassign $box x1 y1 x2 y2
  lassign [box [$block getDieArea]] origin_x origin_y
  lassign [box [$instance getBBox]] left bottom right top
  set x1 [expr {$x1 - $origin_x}]
  set x2 [expr {$x2 - $origin_x}]
  set y1 [expr {$y1 - $origin_y}]
  set y2 [expr {$y2 - $origin_y}]
  switch [$instance getOrient] {
    R0 { return [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]] }
    MX { return [list [expr {$left + $x1}] [expr {$top - $y2}] [expr {$left + $x2}] [expr {$top - $y1}]] }
    MY { return [list [expr {$right - $x2}] [expr {$bottom + $y1}] [expr {$right - $x1}] [expr {$bottom + $y2}]] }
    R180 { return [list [expr {$right - $x2}] [expr {$top - $y2}] [expr {$right - $x1}] [expr {$top - $y1}]] }
  }
  stop "[$instance getName] is placed [$instance getOrient], which this script does not map"
}
foreach keepout [keepouts $top] {
  lassign $keepout x1 y1 x2 y2
  set centre_x [expr {100.0 * (($x1 + $x2) / 2.0 - $dx1) / ($dx2 - $dx1)}]
  set centre_y [expr {100.0 * (($y1 + $y2) / 2.0 - $dy1) / ($dy2 - $dy1)}]
  note [format "%-10s %-22s %9.3f %9.3f %9.3f %9.3f %8.2f %8.2f %6d" barcoo_sf "placement blockage" [um $top $x1] [um $top $y1] \
    [um $top $x2] [um $top $y2] $centre_x $centre_y [inside_cells $top $keepout]]
  note [format "figure keepout barcoo_sf %.3f %.3f %.3f %.3f centre=%.2f,%.2f" [um $top $x1] [um $top $y1] [um $top $x2] [um $top $y2] \
    $centre_x $centre_y]
  incr found
}
foreach instance $partitions {
  set level [[$instance getMaster] getName]
  set block [dict get $blocks $level final]
  foreach keepout [keepouts $block] {
    set cells [inside_cells $block $keepout]
    lassign [on_die $instance $block $keepout] x1 y1 x2 y2
    set centre_x [expr {100.0 * (($x1 + $x2) / 2.0 - $dx1) / ($dx2 - $dx1)}]
    set centre_y [expr {100.0 * (($y1 + $y2) / 2.0 - $dy1) / ($dy2 - $dy1)}]
    note [format "%-10s %-22s %9.3f %9.3f %9.3f %9.3f %8.2f %8.2f %6d" $level "[$instance getName] placement" [um $top $x1] \
      [um $top $y1] [um $top $x2] [um $top $y2] $centre_x $centre_y $cells]
    note [format "figure keepout %s %.3f %.3f %.3f %.3f centre=%.2f,%.2f" [$instance getName] [um $top $x1] [um $top $y1] \
      [um $top $x2] [um $top $y2] $centre_x $centre_y]
    if {$cells} {
      note "layout figures: FAIL, $cells cells of $level stand in its keep-out"
      close $summary
      exit 1
    }
    incr found
  }
}
if {!$found} {
  stop "no level carries a hard placement blockage for the keep-out"
}

# routing obstructions over the keep-out, layer by layer, in the top and the partitions
set layers {}
foreach obstruction [$top getObstructions] {
  dict lappend layers barcoo_sf [[[$obstruction getBBox] getTechLayer] getName]
}
foreach level [dict keys $blocks] {
  if {$level eq "barcoo_sf"} {
    continue
  }
  foreach obstruction [[dict get $blocks $level final] getObstructions] {
    dict lappend layers $level [[[$obstruction getBBox] getTechLayer] getName]
  }
}
dict for {level names} $layers {
  note "obstructions $level: [join [lsort -unique -dictionary $names] { }]"
}
note "layout figures: done in [expr {[clock seconds] - $started}] s"
close $summary
