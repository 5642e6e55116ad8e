source flow/common.tcl
open_stage 8_cts 1

set block [ord::get_db_block]
set reports $flow_dir/reports

# global route
# Without -allow_congestion the stage stops on any overflow, so detailed routing never starts on one.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# antennas
set antennas [check_antennas -report_file $reports/antennas.rpt]
if {$antennas} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $reports/antennas.rpt]
}
puts "antennas: $antennas nets break the rules"

# repairs on the global routes
# Slew and capacitance are repaired again on the routes' parasitics, because nets under case analysis (the scan
# enable tree) get no other repair, and on s22 the extracted slew of ten scan enable inverters read 0.3227 ns
# against 0.32 ns after the placement's repair with its margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $drv_slew_margin -cap_margin $drv_cap_margin
repair_setup_and_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing

# timing, setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/global_route_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_drv.rpt
report_design_area

set summary [open $reports/global_route_summary.rpt w]
write_timing_summary $summary
puts $summary "antennas $antennas"
report_vt_share $summary
close $summary
report_wns
report_tns
report_worst_slack -min

save_stage 9_global_route
