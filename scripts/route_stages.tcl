# sta -no_init -exit scripts/route_stages.tcl, with the settings of scripts/flat_design.tcl for the slow corner,
# ROUTE_GEOMETRY (LEVEL:STEM of scripts/route_geometry.tcl for each level) and ROUTE_OUT

# register groups of a lookup in the order that it passes them, as instance patterns of the linked
# slice; %b is the bank, and a group stands for every port (port 0's queue sits in g_cfg, the others' in g_plain)
set stages {
  request  {u_req_port*.port_req_*}
  queue    {u_xbar/g_port[*].*u_queue.g_slot[*].*}
  offer    {u_xbar/g_port[*].*u_queue.offer_*}
  command  {u_xbar/g_bank[%b].u_command.cmd_*}
  sram     {u_bank%b/g_way[*].u_way.u_sram.*}
  read     {u_bank%b/g_way[*].u_way.read_*}
  compare  {u_bank%b/u_match.match_*}
  result   {u_bank%b/u_update.res_*}
  answer   {u_bank%b/g_port[*].u_slots.*}
  switch   {u_xbar/g_response[*].u_response.switch_*}
  output   {u_xbar/g_response[*].u_response.rsp_*}
  response {u_rsp_port*.rsp_*}
}
set banks {0 1 2 3}
set levels {u_bank* sf_bank u_xbar sf_xbar}
set clock_gates ICG*

set mode func
set corner slow
set started [clock seconds]
set summary [open $::env(ROUTE_OUT) w]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc stop {text} {
  note "route stages: FAIL, $text"
  close $::summary
  exit 1
}

proc elapsed {step} {
  puts "route stages: $step after [expr {[clock seconds] - $::started}] s"
}

# routed length of every net and box of every instance, by level
foreach entry $::env(ROUTE_GEOMETRY) {
  regexp {^([^:]+):(.+)$} $entry -> level stem
  foreach file [list $stem.nets $stem.cells] {
    if {![file readable $file]} {
      stop "missing $file"
    }
  }
  set stream [open $stem.nets]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign $line tool name length
    set length_of($level,[string map {\\ {}} $name]) $length
  }
  close $stream
  set stream [open $stem.cells]
  while {[gets $stream line] >= 0} {
    set box_of($level,[string map {\\ {}} [lindex $line 0]]) [lrange $line 1 end]
  }
  close $stream
}

source [file join [file dirname [info script]] flat_design.tcl]

# an object's level, the partition instance that holds it and its name there
proc local {object} {
  set name [string map {\\ {}} [get_full_name $object]]
  foreach {pattern partition} $::levels {
    if {[string match $pattern/* $name]} {
      set split [string first / $name]
      return [list $partition [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]]
    }
  }
  return [list $::env(FLAT_TOP) "" $name]
}

proc net_length {net} {
  lassign [local $net] level holder name
  if {![info exists ::length_of($level,$name)]} {
    stop "no routed length of $name in $level"
  }
  return $::length_of($level,$name)
}

# an instance's centre on the die, through the orientation of the partition that holds it
proc centre {instance} {
  lassign [local $instance] level holder name
  if {![info exists ::box_of($level,$name)]} {
    stop "no placement of $name in $level"
  }
  lassign $::box_of($level,$name) orient x_low y_low x_high y_high
  set x [expr {($x_low + $x_high) / 2}]
  set y [expr {($y_low + $y_high) / 2}]
  if {$holder eq ""} {
    return [list $x $y]
  }
  lassign $::box_of($::env(FLAT_TOP),$holder) orient x_low y_low x_high y_high
  switch $orient {
    R0 { return [list [expr {$x_low + $x}] [expr {$y_low + $y}]] }
    MX { return [list [expr {$x_low + $x}] [expr {$y_high - $y}]] }
    MY { return [list [expr {$x_high - $x}] [expr {$y_low + $y}]] }
    R180 { return [list [expr {$x_high - $x}] [expr {$y_high - $y}]] }
  }
  stop "$holder is placed $orient, which this script does not map"
}

# the distance from cell to cell along a path
proc path_distance {path} {
  set start [[$path start_path] pin]
  set distance 0.0
  set previous ""
  foreach pin [$path pins] {
    set here [centre [$pin instance]]
    if {$previous ne ""} {
      set distance [expr {$distance + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    }
    set previous $here
    if {$pin eq $start} {
      break
    }
  }
  return $distance
}

# the routed length of the nets that a path crosses at every level, with their branches to other loads
proc path_length {path} {
  set start [[$path start_path] pin]
  set nets {}
  foreach pin [$path pins] {
    lappend nets [$pin net]
    if {[$pin is_driver]} {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical]} {
          lappend nets [$other net]
        }
      }
      $iterator finish
    }
    if {$pin eq $start} {
      break
    }
  }
  set length 0.0
  foreach net [lsort -unique $nets] {
    if {$net ne "NULL"} {
      set length [expr {$length + [net_length $net]}]
    }
  }
  return $length
}

proc registers {pattern} {
  set cells [get_cells -quiet $pattern -filter "ref_name !~ $::clock_gates"]
  if {![llength $cells]} {
    note "route stages: FAIL, no register matches $pattern"
    incr ::failures
  }
  return $cells
}

set failures 0
set totals {}
foreach bank $banks {
  note ""
  note "bank $bank"
  note [format "%-17s %9s %9s %9s %9s  %s" stage path_um wire_um delay_ps slack_ps "from -> to"]
  set distance 0.0
  set wire 0.0
  set delay 0.0
  set previous ""
  foreach {group pattern} $stages {
    set pattern [string map [list %b $bank] $pattern]
    set cells [registers $pattern]
    if {$previous ne ""} {
      lassign $previous from_group from_cells
      set stage "$from_group-$group"
      if {![llength $from_cells] || ![llength $cells]} {
        note [format "%-17s %9s %9s %9s %9s" $stage - - - -]
      } else {
        set ends [find_timing_paths -from $from_cells -to $cells -path_delay max -group_path_count 1]
        if {![llength $ends]} {
          note "route stages: FAIL, no timed path from $from_group to $group of bank $bank"
          incr failures
        } else {
          set end [lindex $ends 0]
          set path [$end path]
          set start [[$path start_path] pin]
          set stage_distance [path_distance $path]
          set stage_wire [path_length $path]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          set slack [sta::time_sta_ui [$end slack]]
          set names "[get_full_name $start] -> [get_full_name [$end pin]]"

          # from the launching clock pin, which follows the startpoint on the path; the query comes last,
          # because sta crashed on this path's objects after it
          set pins [$path pins]
          set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
          set stage_delay [expr {$arrival - [get_property $clock_pin arrival_max_rise]}]
          set distance [expr {$distance + $stage_distance}]
          set wire [expr {$wire + $stage_wire}]
          set delay [expr {$delay + $stage_delay}]
          note [format "%-17s %9.1f %9.1f %9.1f %9.1f  %s" $stage $stage_distance $stage_wire $stage_delay $slack $names]
        }
      }
    }
    set previous [list $group $cells]
  }
  note [format "%-17s %9.1f %9.1f %9.1f" total $distance $wire $delay]
  lappend totals [list $bank $distance $wire $delay]
}
elapsed "stages timed"

note ""
if {$failures} {
  stop "$failures register groups or stages were not found, so the totals are partial"
}
lassign [lindex [lsort -real -decreasing -index 1 $totals] 0] bank distance wire delay
note [format "route stages: bank %s is the farthest, %.1f um from cell to cell over %.1f um of routed nets, %.1f ps of stage delays at the slow corner" \
  $bank $distance $wire $delay]
close $summary
