name,figure,value
wbh,bench_harvest_cycles_per_line,1
wbh,bench_notify_to_probe_cycles,9
wbh,bench_row_scan_cycles,1
wbh,bench_scan_lanes,32
wbh,cell_area_um2,16201.7
wbh,core_area_um2,70888.2
wbh,die_area_um2,71081.3
wbh,excepted_endpoints,1172
wbh,exceptions,18
wbh,hold_slack_ns,0.009246
wbh,max_delays_ns,13.3333
wbh,period_ns,0.8333
wbh,power_mw,175.995
wbh,row_scan_ratio,1
wbh,setup_slack_ns,0.04434
wbh,synth_cells,86552
wbh,timed_endpoints,96182
wbh,wire_length_um,1.04741e+06
wbh-eco_a,bench_harvest_cycles_per_line,1
wbh-eco_a,bench_notify_to_probe_cycles,9
wbh-eco_a,bench_row_scan_cycles,1
wbh-eco_a,bench_scan_lanes,32
wbh-eco_a,cell_area_um2,16201.7
wbh-eco_a,core_area_um2,70888.2
wbh-eco_a,die_area_um2,71081.3
wbh-eco_a,excepted_endpoints,1172
wbh-eco_a,exceptions,18
wbh-eco_a,hold_slack_ns,0.009246
wbh-eco_a,max_delays_ns,13.3333
wbh-eco_a,period_ns,0.8333
wbh-eco_a,power_mw,175.996
wbh-eco_a,row_scan_ratio,1
wbh-eco_a,setup_slack_ns,0.044383
wbh-eco_a,synth_cells,86560
wbh-eco_a,timed_endpoints,96182
wbh-eco_a,wire_length_um,1.04743e+06
wbh-eco_b,bench_harvest_cycles_per_line,1
wbh-eco_b,bench_notify_to_probe_cycles,9
wbh-eco_b,bench_row_scan_cycles,1
wbh-eco_b,bench_scan_lanes,32
wbh-eco_b,cell_area_um2,16201.7
wbh-eco_b,core_area_um2,70888.2
wbh-eco_b,die_area_um2,71081.3
wbh-eco_b,excepted_endpoints,1172
wbh-eco_b,exceptions,18
wbh-eco_b,hold_slack_ns,0.009246
wbh-eco_b,max_delays_ns,13.3333
wbh-eco_b,period_ns,0.8333
wbh-eco_b,power_mw,175.996
wbh-eco_b,row_scan_ratio,1
wbh-eco_b,setup_slack_ns,0.044383
wbh-eco_b,synth_cells,86665
wbh-eco_b,timed_endpoints,96182
wbh-eco_b,wire_length_um,1.04747e+06
wbh_5600,bench_harvest_cycles_per_line,1
wbh_5600,bench_notify_to_probe_cycles,10
wbh_5600,bench_row_scan_cycles,1
wbh_5600,bench_scan_lanes,32
wbh_5600,cell_area_um2,16807.4
wbh_5600,core_area_um2,70888.2
wbh_5600,die_area_um2,71081.3
wbh_5600,excepted_endpoints,1172
wbh_5600,exceptions,18
wbh_5600,hold_slack_ns,0.004494
wbh_5600,max_delays_ns,13.2143
wbh_5600,period_ns,0.7143
wbh_5600,power_mw,206.893
wbh_5600,row_scan_ratio,1
wbh_5600,setup_slack_ns,0.047828
wbh_5600,synth_cells,89453
wbh_5600,timed_endpoints,98610
wbh_5600,wire_length_um,1.07575e+06
