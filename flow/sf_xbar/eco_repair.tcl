# sign-off times the functional mode with scan enable low, which the flow's constraints leave
# free; the setup repair sees it low too, so that it spends no move on the scan enable's tree
# (its free paths read -61 ps and led the repair's worst endpoints)
set scan_enable [get_ports scan_en]

# more rounds of flavour swaps on the functional paths, ahead of the parasitics update below
set_case_analysis 0 $scan_enable
set late_swaps 0
for {set round 0} {$round < 20} {incr round} {
  set count 0
  set paths [sta::find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 3 \
    -slack_max [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      incr count [swap_to_fast [sta::sta_to_db_inst [$pin instance]]]
    }
  }
  incr late_swaps $count
  if {$count == 0} break
}
unset_case_analysis $scan_enable
utl::info FLW 984 "eco: $late_swaps more flavour swaps for setup with scan enable low"

# the steps above edit the database outside the repair, which then refuses to start on the
# nets they left without parasitics (EST-0104): their global routes are finished here and
# every net estimated again, and the extracted parasitics are read back as before the hooks
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
global_route -start_incremental

# the repair stops after a fixed number of moves, as the crossbar's repair after the tree does;
# its last moves on the many failing endpoints gained little and sent more nets to the router
if {![llength [info commands ::repair_timing_unbounded]]} {
  rename ::repair_timing ::repair_timing_unbounded
  proc ::repair_timing {args} {
    set setup [expr {"-setup" in $args}]
    if {$setup} {
      set_case_analysis 0 [get_ports scan_en]
    }
    ::repair_timing_unbounded -max_iterations 600 {*}$args
    if {$setup} {
      unset_case_analysis [get_ports scan_en]
    }
  }
}
