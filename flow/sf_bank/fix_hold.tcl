# an ECO step of the bank's last round: a pin that misses its hold margin on a net that also
# carries a setup-critical path gets a delay cell in front of it alone. The hold repair buffers
# such a net for all its loads and gives up where that costs the other loads their setup
# (RSZ-0064): bank-eco-13 left read_tag[12]/SI at -2.2 ps after its repair (-4.6 ps at FF in
# sign-off), behind read_tag[15], which launches paths that come within 10 ps of a setup miss.
# A pin is taken where its own setup has room for the cell (one cell adds 20 to 30 ps at SS)
# and its net is not kept at the gap mouth; the repair that follows sees the rest.
# ($block, $dbu, $kept_nets and $pins_before are the ECO script's own.)
set hold_setup_room 60
set kept_names [lmap net $kept_nets {string map {\\ {}} $net}]

# pins and slacks first, since each later path search frees the path ends of the one before;
# the slack bound is in the library's unit (ps)
set hold_pins [dict create]
foreach path_end [sta::find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $::env(ECO_HOLD_MARGIN)] {
  set pin [$path_end pin]
  if {[$pin is_top_level_port]} continue
  dict set hold_pins [get_full_name $pin] [expr {[$path_end slack] * 1e12}]
}
set hold_targets {}
dict for {name slack} $hold_pins {
  set pin [get_pins $name]
  if {[get_full_name [get_nets -of_objects $pin]] in $kept_names} {
    utl::info FLW 992 [format "eco: %s keeps its hold of %.1f ps, since its net is kept" $name $slack]
    continue
  }
  setup_case_analysis 1
  set setup [lindex [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  set setup_slack [expr {$setup eq "" ? 1e9 : [$setup slack] * 1e12}]
  setup_case_analysis 0
  if {$setup_slack < $hold_setup_room} {
    utl::info FLW 992 [format "eco: %s keeps its hold of %.1f ps, since its setup (%.1f ps) has no room for a delay cell" \
      $name $slack $setup_slack]
    continue
  }
  lappend hold_targets [list $name $slack $setup_slack]
}

# every net is estimated from placement while the cells go in, and the repairs that follow
# estimate the nets that they change the same way: on the incremental global route the slew
# repair stopped at the first new cell's driver net, whose route reached one of its two pins
# (RSZ-0074). The placer is set up before the estimate, with every cell locked so that none
# moves, since insert_buffer legalizes its cell and crashed in a session that had not placed
# yet (Opendp::pointOffMacro); set up after the skew step's read-back and before the estimate,
# it left nets marked, and the first insertion stopped (EST-0104). The new cells are kept from
# the repairs
set hold_cell [lindex [lsort [lmap cell [get_lib_cells $::env(HOLD_DELAY_CELLS)] {get_property $cell name}]] 0]
set hold_cells 0
if {[llength $hold_targets]} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  estimate_parasitics -placement
}
foreach target $hold_targets {
  lassign $target name slack setup_slack
  set pin [get_pins $name]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list $x $y] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  set cell [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0] instance]]

  # insert_buffer leaves the cell's supply pins on no net, unlike the repair's own cells
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm connect [$block findNet VDD]
    } elseif {[$iterm getSigType] eq "GROUND"} {
      $iterm connect [$block findNet VSS]
    }
  }
  $cell setDoNotTouch 1
  utl::info FLW 993 [format "eco: delay cell %s in front of %s (hold %.1f ps, setup %.1f ps)" \
    [$cell getName] $name $slack $setup_slack]
  incr hold_cells
}
utl::info FLW 994 "eco: $hold_cells delay cells in front of pins under the hold margin"

# every net whose pins are unchanged keeps its extracted wires
if {$hold_cells} {
  source [file join [file dirname [info script]] ../../scripts/eco_spef.tcl]
  set changed_nets [nets_with_new_pins $block $pins_before]
  set spef $::env(OBJECTS_DIR)/fix_hold.spef
  set left_out [spef_without $::env(ECO_SOURCE)/6_final.spef $spef $changed_nets]
  utl::info FLW 987 "eco: [dict size $changed_nets] nets with new pins estimated from placement, $left_out left out of the extracted parasitics"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
report_worst_slack -min
