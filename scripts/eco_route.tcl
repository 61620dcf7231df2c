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

# a marker that an earlier session of this ECO left between a net and an SRAM is kept free on
# its layer in the sessions after it: the marker's track, from the SRAM's edge to two spacings
# past the marker, becomes a routing blockage one wire wide, so that the nets routed again end
# their wires farther from the SRAM (bank-eco-11 and bank-eco-12 left their last markers next to
# way 9's pins, at a new spot in each session: M4 line ends 33 nm from the SRAM's obstruction).
# A blockage wider than the wire counts as wide metal: one that also covered the tracks beside the
# marker put the next pin's own wire in a spacing marker (bank-eco-13's first try). A marker on
# a pin's own track gets no blockage
proc marker_blockages {block dbu} {
  set blockages {}
  for {set attempt 1} {$attempt < $::env(ECO_ROUTE_ATTEMPT)} {incr attempt} {
    set report $::env(REPORTS_DIR)/5_route_drc_$attempt.rpt
    if {![file exists $report]} {
      error "eco: $report of an earlier route session is missing"
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {match sources x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
      if {![regexp {inst:(\S+)} $sources -> name]} continue
      set ram [$block findInst [string map {\\ {}} $name]]
      if {$ram eq "NULL"} {
        set ram [$block findInst $name]
      }
      if {$ram eq "NULL" || ![[$ram getMaster] isBlock]} continue
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "eco: marker on $layer_name in $report is on no routing layer"
      }
      set space [$layer getSpacing]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      set ram_box [$ram getBBox]
      set mx0 [expr {round($x0 * $dbu)}]
      set my0 [expr {round($y0 * $dbu)}]
      set mx1 [expr {round($x1 * $dbu)}]
      set my1 [expr {round($y1 * $dbu)}]
      # along the layer: from the SRAM's nearer edge, or the marker, to two spacings past it;
      # across: the marker's own extent
      if {$horizontal} {
        set bx0 [expr {min($mx0, [$ram_box xMax]) - 2 * $space}]
        set bx1 [expr {max($mx1, [$ram_box xMin]) + 2 * $space}]
        if {$mx0 >= [$ram_box xMax]} {
          set bx0 [$ram_box xMax]
        } elseif {$mx1 <= [$ram_box xMin]} {
          set bx1 [$ram_box xMin]
        }
        set by0 $my0
        set by1 $my1
      } else {
        set by0 [expr {min($my0, [$ram_box yMax]) - 2 * $space}]
        set by1 [expr {max($my1, [$ram_box yMin]) + 2 * $space}]
        if {$my0 >= [$ram_box yMax]} {
          set by0 [$ram_box yMax]
        } elseif {$my1 <= [$ram_box yMin]} {
          set by1 [$ram_box yMin]
        }
        set bx0 $mx0
        set bx1 $mx1
      }
      set on_pin ""
      foreach iterm [$ram getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach {pin_layer pin_box} [iterm_shapes $iterm] {
          if {$pin_layer ne $layer_name} continue
          lassign $pin_box px0 py0 px1 py1
          if {$px0 < $bx1 && $px1 > $bx0 && $py0 < $by1 && $py1 > $by0} {
            set on_pin [[$iterm getMTerm] getName]
          }
        }
      }
      if {$on_pin ne ""} {
        utl::info FLW 979 "eco: marker at $x0 $y0 on $layer_name of session $attempt lies on [$ram getName]'s pin $on_pin and gets no blockage"
        continue
      }
      lappend blockages [odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1]
      utl::info FLW 978 [format "eco: marker of session %d at %s %s on %s kept free: %.3f %.3f %.3f %.3f um" \
        $attempt $x0 $y0 $layer_name [expr {1.0 * $bx0 / $dbu}] [expr {1.0 * $by0 / $dbu}] \
        [expr {1.0 * $bx1 / $dbu}] [expr {1.0 * $by1 / $dbu}]]
    }
  }
  return $blockages
}

# layer names and box of an instance's pin, in the block's coordinates (an SRAM's pin is one
# rectangle on one layer)
proc iterm_shapes {iterm} {
  set shapes {}
  set box [$iterm getBBox]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
lappend blockages {*}[marker_blockages $block $dbu]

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
  # this session counted no markers; the file says so for the sessions after it
  set stream [open $::env(REPORTS_DIR)/5_route_drc_$::env(ECO_ROUTE_ATTEMPT).rpt w]
  puts $stream "route session stopped on pins without access points, no markers counted"
  close $stream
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
