name,figure,value
barcoo_sf,bench_failover_latency_cycles,16
barcoo_sf,bench_lookup_latency_cycles,10
barcoo_sf,bench_requests_per_cycle,2.736
barcoo_sf,cell_area_um2,561.797
barcoo_sf,core_area_um2,105679
barcoo_sf,die_area_um2,105679
barcoo_sf,excepted_endpoints,0
barcoo_sf,exceptions,2
barcoo_sf,hold_slack_ns,0.011461
barcoo_sf,period_ns,0.889
barcoo_sf,power_mw,246.766
barcoo_sf,setup_slack_ns,0.033466
barcoo_sf,synth_cells,1682
barcoo_sf,timed_endpoints,5788
barcoo_sf,wire_length_um,47884.4
sf_bank,bench_failover_latency_cycles,18
sf_bank,bench_lookup_latency_cycles,10
sf_bank,bench_requests_per_cycle,2.276
sf_bank,cell_area_um2,3084.34
sf_bank,core_area_um2,18911.8
sf_bank,die_area_um2,19126.9
sf_bank,excepted_endpoints,0
sf_bank,exceptions,1
sf_bank,hold_slack_ns,0.006538
sf_bank,period_ns,0.889
sf_bank,power_mw,57.5669
sf_bank,setup_slack_ns,0.009729
sf_bank,synth_cells,19741
sf_bank,timed_endpoints,16439
sf_bank,wire_length_um,285602
sf_xbar,bench_failover_latency_cycles,16
sf_xbar,bench_lookup_latency_cycles,10
sf_xbar,bench_requests_per_cycle,2.736
sf_xbar,cell_area_um2,14548
sf_xbar,core_area_um2,32101.2
sf_xbar,die_area_um2,32969.5
sf_xbar,excepted_endpoints,0
sf_xbar,exceptions,2
sf_xbar,hold_slack_ns,-0.006482
sf_xbar,period_ns,0.889
sf_xbar,power_mw,36.4837
sf_xbar,setup_slack_ns,-0.059601
sf_xbar,synth_cells,86463
sf_xbar,timed_endpoints,55730
sf_xbar,wire_length_um,1.0662e+06
