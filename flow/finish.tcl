source flow/common.tcl
open_stage 10_detailed_route 1

set reports $flow_dir/reports

filler_placement $filler_cells
connect_supplies
check_placement -verbose

# The database is written before extraction, which drops the router's patches. It takes its final name only once
# every step below has passed.
write_db $flow_dir/final_new.odb
write_def $flow_dir/final_new.def
write_verilog $flow_dir/final.v

# timing on extracted wires, setup at the slow corner and hold at both
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# hold at every SRAM input pin at the fast corner
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_inputs [pin_of $iterm]
        }
    }
}
report_checks -path_delay min -corner fast -to $sram_inputs -group_path_count [llength $sram_inputs] \
    -endpoint_path_count 1 -format end -digits 1 > $reports/final_sram_hold.rpt
report_design_area

set summary [open $reports/final_summary.rpt w]
write_timing_summary $summary
report_vt_share $summary
close $summary
report_wns
report_tns
report_worst_slack -min

file rename -force $flow_dir/final_new.odb $flow_dir/final.odb
file rename -force $flow_dir/final_new.def $flow_dir/final.def
