source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_eco.odb
set block [ord::get_db_block]

# the track next to an SRAM's side edge is kept free on M3, and the one next to its top and
# bottom edges on M2, while the router runs: a via from that track reaches within 15 nm
# of the SRAM's obstruction on M2, and routed again the same nets ended there every time
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($::env(ECO_EDGE_STRIP) * $dbu)}]
set m2 [[ord::get_db_tech] findLayer M2]
set m3 [[ord::get_db_tech] findLayer M3]
set blockages {}
foreach ram [$block getInsts] {
  if {!$strip || ![[$ram getMaster] isBlock]} continue
  set box [$ram getBBox]
  lappend blockages \
    [odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]] \
    [odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]] \
    [odb::dbObstruction_create $block $m2 [$box xMin] [expr {[$box yMin] - $strip}] [$box xMax] [$box yMin]] \
    [odb::dbObstruction_create $block $m2 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]]
}

# the router can stop on a pin of an untouched net that it finds without an access point
# (DRT-1231); that net's wire is taken off too, and the database is written back for
# another session, since a second route in one session has crashed
utl::teeStringBegin
set failed [catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(ECO_ROUTE_PASSES) \
    -verbose 1 -drc_report_iter_step 5
} message]
set log [utl::teeStringEnd]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error $message
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 971 "eco: [$net getName] routed again for pin $pin"
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set stream [open $::env(RESULTS_DIR)/5_2_eco.retry w]
  puts $stream $pins
  close $stream
  error $message
}

# markers left after the passes of one session: their nets lose their wires and are routed
# again in a new session from their guides, since more passes on the same wires stalled
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  close [open $report w]
}
set stream [open $report]
set markers [regexp -all -inline {violation type} [read $stream]]
seek $stream 0
set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {set name}]]
close $stream
file copy -force $report $::env(REPORTS_DIR)/5_route_drc_$::env(ECO_ROUTE_ATTEMPT).rpt
if {[llength $markers] && !$::env(ECO_ROUTE_LAST)} {
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets $name
  }
  utl::info FLW 977 "eco: [llength $markers] markers left, [llength $nets] nets routed again: $nets"
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  set stream [open $::env(RESULTS_DIR)/5_2_eco.retry w]
  puts $stream $nets
  close $stream
  error "eco: [llength $markers] markers left"
}

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# the database is written ahead of extraction, which rewrites every wire in its own order
# and loses the router's patches (7,514 minimum-area markers at sign-off when written after it)
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# timing on the new wires
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
