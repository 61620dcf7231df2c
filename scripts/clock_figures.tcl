# sta -no_init -exit scripts/clock_figures.tcl, with the settings of scripts/flat_design.tcl and
# FLAT_MODE, FLAT_CORNER and CLOCK_OUT; the clock tree of one level or of the linked slice
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]
set summary [open $::env(CLOCK_OUT) w]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc stop {text} {
  note "clock figures: FAIL, $text"
  close $::summary
  exit 1
}

proc elapsed {step} {
  puts "clock figures: $step after [expr {[clock seconds] - $::started}] s"
}

source [file join [file dirname [info script]] flat_design.tcl]

# slew limits on clock paths, as the constraints set them after every file they source
set written [file rootname $::env(CLOCK_OUT)]_constraints.sdc
write_sdc -no_timestamp $written
set limits {}
set stream [open $written]
foreach line [split [read $stream] \n] {
  if {[regexp {^set_max_transition\s} $line] && [regexp -- {-clock_path} $line]} {
    if {![regexp {\s(-?[0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
      stop "unread clock slew limit '$line' in the constraints as written to $written"
    }
    set edges {rise fall}
    if {[regexp -- {-rise} $line]} {
      set edges rise
    } elseif {[regexp -- {-fall} $line]} {
      set edges fall
    }
    foreach name $names {
      foreach edge $edges {
        dict set limits $name $edge [format %g $value]
      }
    }
  }
}
close $stream

# the partition instance that holds a pin, or the top
proc holder {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# every pin of the tree from the clock's source to the sinks: buffer, inverter, gate and mux pins,
# and the clock pins of registers and macros
proc tree_pins {clock} {
  set pins {}
  set sinks {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $driver || ![$pin is_leaf] || ![$pin is_load] || [dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      if {![sta::is_clock $pin]} {
        continue
      }
      lappend pins $pin
      set outputs 0
      set instance_pins [[$pin instance] pin_iterator]
      while {[$instance_pins has_next]} {
        set output [$instance_pins next]
        if {[$output is_driver] && [sta::is_clock $output] && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend pins $output
          lappend queue $output
          incr outputs
        }
      }
      $instance_pins finish
      if {!$outputs} {
        lappend sinks $pin
      }
    }
    $iterator finish
  }
  return [list $pins $sinks]
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [tree_pins $clock] pins sinks
  if {![llength $sinks]} {
    stop "clock $name reaches no sink from [get_full_name [get_property $clock sources]]"
  }
  elapsed "tree of $name traced"

  # insertion delay at the sinks' rising edge, late and early, by the level that holds them
  # a sink that the mode stops by case analysis has no arrival, and is counted apart
  set groups {}
  set stopped {}
  foreach sink $sinks {
    set late [get_property $sink arrival_max_rise]
    set early [get_property $sink arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e9 || abs($early) > 1e9} {
      lappend stopped [get_full_name $sink]
      continue
    }
    dict lappend groups all [list $late $early [get_full_name $sink]]
    if {[llength $::partitions]} {
      dict lappend groups [holder $sink] [list $late $early [get_full_name $sink]]
    }
  }
  if {![dict exists $groups all]} {
    stop "no sink of $name has an arrival"
  }
  note ""
  note "insertion $name $mode $corner"
  if {[llength $stopped]} {
    note "[llength $stopped] sinks have no arrival in this mode and are left out, such as [join [lrange [lsort $stopped] 0 2] {, }]"
  }
  note [format "%-10s %6s %10s %10s %10s %10s %9s  %s" level sinks min_ps mean_ps max_ps early_ps skew_ps "latest sink"]
  foreach group [concat all [lsort [lsearch -all -inline -not [dict keys $groups] all]]] {
    set rows [dict get $groups $group]
    set lates [lmap row $rows {lindex $row 0}]
    set earlies [lmap row $rows {lindex $row 1}]
    set latest [lindex [lsort -real -decreasing -index 0 $rows] 0]
    set minimum [tcl::mathfunc::min {*}$lates]
    set maximum [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    note [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f %9.1f  %s" $group [llength $rows] $minimum $mean $maximum \
      [tcl::mathfunc::min {*}$earlies] [expr {$maximum - $minimum}] [lindex $latest 2]]
    note [format "figure insertion %s %s %s %s sinks=%d min=%.1f mean=%.1f max=%.1f skew=%.1f" $name $mode $corner $group \
      [llength $rows] $minimum $mean $maximum [expr {$maximum - $minimum}]]
  }

  # slew at every pin of the tree, against the constraints' limit on clock paths
  set worst {0 {} {}}
  set over {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        continue
      }
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin] $edge]
      }
      if {[dict exists $limits $name $edge] && $slew > [dict get $limits $name $edge]} {
        lappend over [list $slew [get_full_name $pin] $edge]
      }
    }
  }
  lassign $worst slew pin edge
  set limit [expr {[dict exists $limits $name] ? [join [lsort -unique [dict values [dict get $limits $name]]] /] : "none"}]
  note ""
  note [format "slew %s %s %s: %d tree pins, worst %.1f ps (%s) at %s, clock path limit %s" $name $mode $corner \
    [llength $pins] $slew $edge $pin $limit]
  note [format "figure slew %s %s %s pins=%d worst=%.1f limit=%s over=%d" $name $mode $corner [llength $pins] $slew $limit [llength $over]]
  if {[llength $over]} {
    foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
      lassign $row slew pin edge
      note [format "  over %.1f ps (%s) %s" $slew $edge $pin]
    }
    note "clock figures: FAIL, $name in $mode at $corner: [llength $over] slews over the clock path limit of $limit ps"
    incr failures
  }
}
elapsed done
close $summary
exit [expr {$failures ? 1 : 0}]
