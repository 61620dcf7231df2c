# repair on the routed wires, ahead of the fill cells, in a session of its own: global-route
# parasitics read the bank's routes across the SRAM field about 80 ps faster than the detailed
# routes (-63.5 ps in the final report of run bank-route-3 after +19.2 ps at global routing), so
# setup and hold are repaired once more on extracted parasitics, and every signal net is routed
# again. repair_design is left out: it drops the parasitics read here, so that the repair after it
# timed wire-load models and could not buffer along the global routes (RSZ-0075, then GRT-0232 in
# the incremental route, run bank-route-6). A second detailed_route in the routing session crashed in its pin access
# (signal 11)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# the platform's list of unused cells bars the delay cells; a level that repairs hold with them
# after the tree frees them here too
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set iterations {}
if {[info exists ::env(ECO_REPAIR_ITERATIONS)] && $::env(ECO_REPAIR_ITERATIONS) ne ""} {
  set iterations [list -max_iterations $::env(ECO_REPAIR_ITERATIONS)]
}

# the global routes come back from the database's guides; the repair buffers along them
if {![grt::have_routes]} {
  utl::error FLW 955 "eco: the routed database has no global routes"
}
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning {*}$iterations -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$iterations -verbose
detailed_placement

# detailed_route does not keep the wires that it finds (it routes every guide again over them), so
# every signal wire goes and the routes are redone from the updated guides
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
utl::info FLW 954 "eco: wires of $nets nets taken off for routing again"
set resistance [expr {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) ? "-resistance_aware" : ""}]
global_route -end_incremental {*}$resistance
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1 -drc_report_iter_step 5
