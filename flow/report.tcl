source flow/common.tcl
set report_dir $::env(REPORT_DIR)

set_thread_count $threads
read_libraries
read_db $flow_dir/final.odb

# The port delays count from the registers' mean clock arrival as timed when the constraints are read, so the
# wires are read first. Read after them, they left port paths up to 5 ps off on s23.
foreach corner {slow fast} {
    read_spef -corner $corner $report_dir/final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_layout_rules
if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
    source $::env(PNR_SETUP)
}

# Every driver that has a load must take its wires from the file. Drivers with no load (spares, unread ports,
# unused carry outputs) are listed as unannotated and pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [lmap line [split [string trim $annotation] \n] {string trim $line}]
set partial [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> count] || $partial < 0
    || $partial != $count + 1} {
    error "report: cannot read the annotation report"
}
if {$partial != [llength $lines] - 1} {
    error "report: [expr {[llength $lines] - 1 - $partial}] drivers are annotated only in part"
}
set block [ord::get_db_block]
set bare {}
foreach name [lrange $lines 1 $count] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
        set pin [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    } else {
        set pin [$block findBTerm $name]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "report: cannot find the unannotated driver $name"
    }
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare $name
    }
}
set file [open $report_dir/annotation.rpt w]
puts $file $annotation
puts $file "loaded drivers without parasitics: [llength $bare]"
close $file
if {[llength $bare]} {
    error "report: [llength $bare] loaded drivers have no parasitics in the file, first [lindex $bare 0]"
}

# timing, setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $report_dir/hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/hold_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/drv.rpt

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
    -endpoint_path_count 1 -format end -digits 1 > $report_dir/sram_hold.rpt

# worst slack of each clock and of each interface's ports (ps)
proc worst_slack {args} {
    set path [lindex [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        return none
    }
    return [format %.1f [expr {[$path slack] * 1e12}]]
}

set ports [open $report_dir/port_timing.rpt w]
foreach clock {core_clk fab_clk} {
    puts $ports [format "clock %s setup_ss %s hold_ff %s" $clock \
        [worst_slack -to [get_clocks $clock] -path_delay max -corner slow] \
        [worst_slack -to [get_clocks $clock] -path_delay min -corner fast]]
}
foreach group {llc prb snp upd wq orn ahb} {
    foreach direction {input output} {
        set group_ports [get_ports -quiet ${group}_* -filter "direction == $direction"]
        if {[llength $group_ports] == 0} {
            continue
        }
        set from [expr {$direction eq "input" ? "-from" : "-to"}]
        puts $ports [format "interface %s %s ports %d setup_ss %s hold_ff %s" $group $direction \
            [llength $group_ports] [worst_slack $from $group_ports -path_delay max -corner slow] \
            [worst_slack $from $group_ports -path_delay min -corner fast]]
    }
}
close $ports

set summary [open $report_dir/summary.rpt w]
write_timing_summary $summary
close $summary
report_wns
report_tns
report_worst_slack -min
