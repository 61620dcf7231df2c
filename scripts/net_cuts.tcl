# nets that cross each vertical cut of a placed or routed database, against the horizontal tracks
# that cross it: openroad -exit scripts/net_cuts.tcl with CUTS_DB set (CUTS_COUNT cuts, 60 by default).
# CUTS_AT lists cuts (x in um) at which the crossing nets are also counted by the function of
# their driver, found through any buffers and inverters that the flow inserted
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

# function of a net: the ports and named registers that its logic cone starts from, whichever
# comes most often; synthesis and the flow leave combinational cells without a module's name
proc label_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^(g_port\[\d\])\.} $name -> group]} {
    return "$group queue"
  }
  if {[regexp {^(g_bank\[\d\])\.(u_\w+)} $name -> group unit]} {
    return "$group $unit"
  }
  if {[regexp {^(g_response\[\d\])\.} $name -> group]} {
    return "$group switch"
  }
  if {[regexp {^(u_\w+)\.} $name -> group]} {
    return $group
  }
  if {[regexp {^(mirror_in|init_done|way_enable)} $name -> group]} {
    return "$group registers"
  }
  return ""
}

proc function_of {net} {
  set labels {}
  set queue [list $net]
  set seen [dict create $net 1]
  while {[llength $queue] && [dict size $seen] < 400} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict incr labels "input [regsub {\[\d+\]$} [$bterm getName] {}]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set label [label_of [$driver getName]]
      if {$label ne ""} {
        dict incr labels $label
        continue
      }
      if {[[$driver getMaster] isSequential]} {
        dict incr labels "other registers"
        continue
      }
      foreach input [$driver getITerms] {
        set upstream [$input getNet]
        if {[$input isInputSignal] && $upstream ne "NULL" && ![dict exists $seen $upstream]
            && [$upstream getSigType] eq "SIGNAL"} {
          dict set seen $upstream 1
          lappend queue $upstream
        }
      }
    }
  }
  set best "unknown"
  set most 0
  dict for {label count} $labels {
    if {$count > $most} {
      set best $label
      set most $count
    }
  }
  return $best
}

proc class_of {label} {
  foreach {pattern class} {
    {input res_answer_*} "head answers from the banks"
    {input res_*} "results from the banks"
    {input mirror_out_*} "mirror link from the banks"
    {mirror_in registers} "mirror link registers"
    {input port_req_*} "requests"
    {input port_rsp_*} "response credits"
    {* queue} "request queues"
    {* u_arbiter} "arbiters"
    {* u_wot} "write-ordering tables"
    {* u_command} "command registers"
    {* switch} "response switches"
    {input *} "configuration, reset, scan"
  } {
    if {[string match $pattern $label]} {
      return $class
    }
  }
  return "configuration, errors, other"
}

set detail_cuts {}
if {[info exists ::env(CUTS_AT)]} {
  foreach x $::env(CUTS_AT) {
    lappend detail_cuts [expr {round($x * $dbu)}]
  }
}
foreach x $detail_cuts {
  set functions($x) {}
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
  foreach x $detail_cuts {
    if {$from < $x && $to > $x} {
      dict incr functions($x) [function_of $net]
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

# crossing nets by function at the listed cuts
foreach x $detail_cuts {
  set total 0
  dict for {function count} $functions($x) {
    incr total $count
  }
  puts [format "\ncut x %7.2f um: %d nets, %d horizontal tracks" [expr {$x / double($dbu)}] $total [tracks_at $x]]
  set classes {}
  dict for {function count} $functions($x) {
    dict incr classes [class_of $function] $count
  }
  foreach row [lsort -integer -decreasing -index 1 [lmap {class count} $classes {list $class $count}]] {
    puts [format "  %-32s %5d" {*}$row]
  }
  set rows {}
  dict for {function count} $functions($x) {
    lappend rows [list $function $count]
  }
  puts "  by driver:"
  foreach row [lsort -integer -decreasing -index 1 $rows] {
    puts [format "    %-30s %5d" {*}$row]
  }
}
