# sta -no_init -exit scripts/flat_timing.tcl, one mode and corner a session, with
# FLAT_TOP, FLAT_MODE, FLAT_CORNER, FLAT_SDC, FLAT_LIBS, FLAT_NETLISTS, FLAT_SPEFS, FLAT_OUT, FLAT_PATHS, FLAT_ENDPOINTS;
# a FLAT_SPEFS entry is FILE for the top or INSTANCE:FILE for a partition copy
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stem [file join $::env(FLAT_OUT) ${mode}_$corner]
set summary [open $stem.txt w]
set started [clock seconds]

proc note {text} {
  puts $text
  puts $::summary $text
  flush $::summary
}

proc stop {text} {
  note "flat timing: FAIL, $::mode $::corner: $text"
  close $::summary
  exit 1
}

proc elapsed {step} {
  puts "flat timing: $step after [expr {[clock seconds] - $::started}] s"
}

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui $seconds]]
}

source [file join [file dirname [info script]] flat_design.tcl]

# whole design
set setup_wns [picoseconds [sta::worst_slack_cmd max]]
set setup_tns [picoseconds [sta::total_negative_slack_cmd max]]
set hold_wns [picoseconds [sta::worst_slack_cmd min]]
set hold_tns [picoseconds [sta::total_negative_slack_cmd min]]
elapsed "whole design timed"

# paths through the partitions' pins, in one search because each search retimes the whole design;
# the worst path to each of the worst endpoints, grouped by the levels that it passes
set boundary {}
foreach instance $partitions {
  lappend boundary {*}[get_pins $instance/*]
}
set endpoints $::env(FLAT_ENDPOINTS)
set crossing_setup none
set crossing_hold none
if {[llength $boundary]} {
  set found [find_timing_paths -path_delay min_max -through $boundary \
    -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
  elapsed "crossing paths found"
  foreach check {setup hold} {
    set ends($check) {}
    set routes($check) {}
  }
  foreach path_end $found {
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    set path [$path_end path]
    set start [get_full_name [[$path start_path] pin]]
    set levels {}

    # the pins run from the endpoint back through the startpoint into the clock tree
    foreach pin [$path pins] {
      set name [get_full_name $pin]
      set level $::env(FLAT_TOP)
      foreach instance $partitions {
        if {[string match $instance/* $name]} {
          set level $instance
        }
      }
      if {[lindex $levels 0] ne $level} {
        set levels [linsert $levels 0 $level]
      }
      if {$name eq $start} {
        break
      }
    }
    set route [join $levels " > "]
    set slack [picoseconds [$path_end slack]]
    lappend ends($check) [list $slack $route $start [get_full_name [$path_end pin]] $path_end]
    if {![dict exists $routes($check) $route]} {
      dict set routes($check) $route [list $slack 0 0]
    }
    lassign [dict get $routes($check) $route] worst count failing
    dict set routes($check) $route [list $worst [incr count] [expr {$failing + ($slack < 0)}]]
  }
  foreach check {setup hold} {
    set ends($check) [lsort -real -index 0 $ends($check)]
  }
  if {[llength $ends(setup)]} {
    set crossing_setup [lindex $ends(setup) 0 0]
  }
  if {[llength $ends(hold)]} {
    set crossing_hold [lindex $ends(hold) 0 0]
  }

  # full reports of the worst few
  set options {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
  sta::parse_report_path_options flat_timing options full 0
  sta::redirect_file_begin ${stem}_paths.rpt
  foreach check {setup hold} {
    sta::report_path_ends [lmap row [lrange $ends($check) 0 2] {lindex $row 4}]
  }
  sta::redirect_file_end
}

note ""
note [format "%-14s %12s %12s" "slack (ps)" setup hold]
note [format "%-14s %12s %12s" "worst" $setup_wns $hold_wns]
note [format "%-14s %12s %12s" "total negative" $setup_tns $hold_tns]
note [format "%-14s %12s %12s" "worst crossing" $crossing_setup $crossing_hold]
if {[llength $boundary]} {
  foreach check {setup hold} {
    note ""
    note "$check paths across partition pins, worst to each of the [llength $ends($check)] worst endpoints, by the levels they pass:"
    note [format "  %9s %9s %9s  %s" "worst ps" endpoints failing levels]
    foreach {route figures} $routes($check) {
      lassign $figures worst count failing
      note [format "  %9s %9d %9d  %s" $worst $count $failing $route]
    }
    note "$check, the worst $::env(FLAT_PATHS):"
    foreach row [lrange $ends($check) 0 [expr {$::env(FLAT_PATHS) - 1}]] {
      lassign $row slack route from to
      note [format "  %9s  %s -> %s" $slack $from $to]
    }
  }
  note ""
  note "the worst three of each in full: [file tail ${stem}_paths.rpt]"
}
note ""
note "result $mode $corner setup_wns=$setup_wns setup_tns=$setup_tns hold_wns=$hold_wns hold_tns=$hold_tns crossing_setup=$crossing_setup crossing_hold=$crossing_hold"
elapsed done
close $summary
