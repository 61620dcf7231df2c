# openroad -no_init -exit scripts/check_slvt.tcl with SLVT_LIMIT (percent of cells) and SLVT_DBS, a list
# of LEVEL:DATABASE; with the top among them, the slice counts each partition as often as the top places it
source [file join [file dirname [info script]] vt_mix.tcl]

proc fail {text} {
  puts "FAIL slvt: $text"
  exit 1
}

if {![info exists ::env(SLVT_LIMIT)] || ![string is double -strict $::env(SLVT_LIMIT)]} {
  fail "no limit given (SLVT_LIMIT)"
}
set limit $::env(SLVT_LIMIT)
if {![info exists ::env(SLVT_DBS)] || ![llength $::env(SLVT_DBS)]} {
  fail "no database given (SLVT_DBS)"
}

set blocks {}
foreach entry $::env(SLVT_DBS) {
  if {![regexp {^([^:]+):(.+)$} $entry -> level path]} {
    fail "unread entry '$entry', not LEVEL:DATABASE"
  }
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    fail "$path holds [$block getName], not $level"
  }
  dict set blocks $level $block
  dict set sources $level $path
}

# copies of each partition in the top; the top holds no SRAM of its own, so a block without a
# database is a partition that the slice would miss
set top_level barcoo_sf
set copies {}
if {[dict exists $blocks $top_level]} {
  foreach instance [[dict get $blocks $top_level] getInsts] {
    set master [$instance getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {![dict exists $blocks [$master getName]]} {
      fail "the top places [$master getName], whose database is not given, so the slice is not counted"
    }
    dict incr copies [$master getName]
  }
  foreach level [dict keys $blocks] {
    if {$level ne $top_level && ![dict exists $copies $level]} {
      fail "the top places no $level"
    }
  }
}

puts "slvt: standard cells with a signal pin, macros and partitions, fill, decap and taps aside; limit $limit%"
puts [format "%-10s %6s %8s %8s %8s %8s %8s %9s  %s" level copies cells SLVT LVT RVT other SLVT_pct database]
set over {}
set slice [dict create SLVT 0 LVT 0 RVT 0 other 0]
foreach level [dict keys $blocks] {
  set counts [vt_counts [dict get $blocks $level]]
  set total [vt_total $counts]
  if {!$total} {
    fail "$level has no cell to count in [dict get $sources $level]"
  }
  set slvt [dict get $counts SLVT]
  set share [expr {100.0 * $slvt / $total}]
  set count [expr {$level eq $top_level ? 1 : ([dict exists $copies $level] ? [dict get $copies $level] : "-")}]
  puts [format "%-10s %6s %8d %8d %8d %8d %8d %9.2f  %s" $level $count $total $slvt [dict get $counts LVT] \
    [dict get $counts RVT] [dict get $counts other] $share [dict get $sources $level]]
  if {100.0 * $slvt > $limit * $total} {
    lappend over [format "%s %.2f%% (%d of %d)" $level $share $slvt $total]
  }
  if {$count ne "-"} {
    dict for {flavour number} $counts {
      dict incr slice $flavour [expr {$count * $number}]
    }
  }
}

if {[dict exists $blocks $top_level]} {
  set total [vt_total $slice]
  set slvt [dict get $slice SLVT]
  set share [expr {100.0 * $slvt / $total}]
  puts [format "%-10s %6s %8d %8d %8d %8d %8d %9.2f" slice - $total $slvt [dict get $slice LVT] [dict get $slice RVT] \
    [dict get $slice other] $share]
  if {100.0 * $slvt > $limit * $total} {
    lappend over [format "slice %.2f%% (%d of %d)" $share $slvt $total]
  }
}

if {[llength $over]} {
  fail "over the $limit% limit: [join $over {, }]"
}
puts "PASS slvt: every level[expr {[dict exists $blocks $top_level] ? { and the slice} : {}}] at most $limit%"
