source flow/common.tcl
open_stage 7_place

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_wns
report_tns

save_stage 8_congestion
