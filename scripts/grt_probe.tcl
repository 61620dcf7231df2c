# global route of a level's tree database without the flow's repair, to judge a tree or a
# placement before the route stage: timing with placement parasitics, then with the global routes
# (make grt-probe LEVEL=sf_bank); writes nothing into the level's build
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "placement parasitics"
report_worst_slack -max
report_worst_slack -min
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
pin_access
# layer assignment by wire resistance only where the level's route stage uses it too
set resistance_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]
global_route -congestion_report_file $::env(PROBE_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS) {*}$resistance_aware
write_guides $::env(PROBE_DIR)/route.guide
estimate_parasitics -global_routing
puts "global route parasitics"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -corner slow -group_path_count 2 -format full_clock_expanded -fields {fanout cap slew}
