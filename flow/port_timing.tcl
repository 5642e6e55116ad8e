source flow/common.tcl
open_stage final 1

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}

# worst slack of a group of paths in ps, or none
proc worst {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.1f [expr {[$path slack] * 1e12}]]
}

set report [open $flow_dir/reports/port_timing.rpt w]
puts $report "layout $flow_dir/final.odb"

# each clock, setup at SS and hold at FF
foreach clock {core_clk fab_clk} {
    puts $report [format "clock %s setup_ss %s hold_ff %s" $clock \
        [worst -to [get_clocks $clock] -path_delay max -corner slow] \
        [worst -to [get_clocks $clock] -path_delay min -corner fast]]
}

# each interface, inputs and outputs
foreach group {llc prb snp upd wq orn ahb} {
    foreach direction {input output} {
        set ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
        if {[llength $ports] == 0} {
            continue
        }
        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        puts $report [format "interface %s %s ports %d setup_ss %s hold_ff %s" $group $direction [llength $ports] \
            [worst $from $ports -path_delay max -corner slow] [worst $from $ports -path_delay min -corner fast]]
    }
}
close $report
