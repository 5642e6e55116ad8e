source flow/common.tcl
open_stage 6_spares

set block [ord::get_db_block]

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set depth 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set nets $next
    if {[llength $nets]} {
        incr depth
    }
}
puts "scan: scan_en drives its loads through $buffers buffers in $depth levels"

# timing at the slow corner
set reports $flow_dir/reports
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "scan_en_buffers $buffers"
close $summary
report_wns
report_tns
report_worst_slack -min

save_stage 7_place
