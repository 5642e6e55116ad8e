source flow/common.tcl
open_stage 6_spares

set block [ord::get_db_block]

# port buffers
# Each signal pin meets one buffer beside it, so the block shows the neighbours a known load and drive.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# Setup repair removed the buffer of prb_ready on s13, which timing-driven global placement had put there before
# this stage, so every buffer that meets a port is kept out of repair.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "place: $port_buffers port buffers kept out of repair"

# Slew and capacitance are repaired here only, and nets under case analysis (the scan enable tree) get no later
# repair, so part of each limit is held back. The extracted slews of s21 read up to 5% over this estimate
# (0.336 ns at the scan enable tree's inverters against 0.32 ns).
estimate_parasitics -placement
repair_design -slew_margin $drv_slew_margin -cap_margin $drv_cap_margin

# setup repair
# Hold waits for the clock tree, and so do the scan inputs, whose port timing counts from the tree's mean arrival.
set scan_inputs [get_nets scan_in*]
set_dont_touch $scan_inputs
allow_repair_cells 1
repair_timing -setup -setup_margin $setup_margin
allow_repair_cells 0
unset_dont_touch $scan_inputs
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

# timing, setup at the slow corner and hold at both
set reports $flow_dir/reports
report_design_area
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "scan_en_buffers $buffers"
report_vt_share $summary
close $summary
report_wns
report_tns
report_worst_slack -min

save_stage 7_place
