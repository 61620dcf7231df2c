# hold repair on the nets as they are routed after the flow's repair
# the repair after global routing times hold on the old routes of the nets that its own setup pass
# has changed, and these are routed again only after it: in bank-v2-grt-7 the input cmd_row[1] had
# +14.6 ps of hold at issue_set[1] at the end of the repair and -4.75 ps once its net was routed again.
# The port delays are read again first, so that they count from the registers' mean on the global
# routes, as sign-off counts them on the final wires
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -global_routing
report_worst_slack -min

global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
