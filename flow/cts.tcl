source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set reports $flow_dir/reports
set period [get_property [get_clocks core_clk] period]
set clock_net [[$block findBTerm core_clk] getNet]

# trees
# The SRAM clock pins are asked for a negative latency, which the builder builds into the tree as skew and then
# removes, so that each SRAM leads the registers around it.
set_wire_rc -clock -layer M5
if {[info exists sram_clock_leads]} {
    # the first pattern that matches an SRAM's name gives its lead, the others take sram_clock_lead
    foreach pin [sram_clock_pins] {
        set lead $sram_clock_lead
        foreach {pattern own_lead} $sram_clock_leads {
            if {[regexp $pattern [get_full_name [get_cells -of_objects $pin]]]} {
                set lead $own_lead
                break
            }
        }
        set_clock_latency -$lead $pin
    }
} else {
    set_clock_latency -$sram_clock_lead [sram_clock_pins]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    {*}$clock_tree_tool_options

# constraints again, with port delays now counted from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [dbu $x] [dbu $y]]
        }
    }
    return [list [dbu [$box xCenter]] [dbu [$box yCenter]]]
}

# register clock pins of core_clk
set registers {}
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(ICG|BUF|INV)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$master isBlock]} {
            lappend sram_clocks $iterm
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL" && $net ne $clock_net} {
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                set net NULL
            } elseif {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set net [[[$driver getInst] findITerm CLK] getNet]
            } else {
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
        if {$net eq $clock_net} {
            lappend registers [list $iterm {*}[location_of $iterm]]
        }
    }
}
puts "cts: [llength $registers] register clock pins and [llength $sram_clocks] SRAM clock pins on core_clk"

proc neighbours {x y} {
    global registers sram_neighbour_radius
    set near {}
    foreach entry $registers {
        lassign $entry iterm register_x register_y
        if {hypot($register_x - $x, $register_y - $y) <= $sram_neighbour_radius} {
            lappend near $iterm
        }
    }
    return $near
}

# lead of an SRAM clock pin over the mean of its neighbours, slow and fast
proc sram_leads {sram_clock near} {
    global sram_offsets
    return [lmap corner [dict keys $sram_offsets] {
        expr {[mean [lmap iterm $near {clock_arrival [pin_of $iterm] $corner}]] - [clock_arrival [pin_of $sram_clock] $corner]}
    }]
}

set taps {}
foreach sram_clock $sram_clocks {
    set near [neighbours {*}[location_of $sram_clock]]
    set leads [sram_leads $sram_clock $near]
    puts [format "cts: %s leads by %.1f ps at SS and %.1f ps at FF" [[$sram_clock getInst] getName] {*}$leads]
    lappend taps [list $sram_clock $near]
}
connect_supplies

# repairs
estimate_parasitics -placement
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock offsets, measured again after the repairs
set offsets [open $reports/cts_sram_offsets.rpt w]
puts $offsets [format "%-48s %5s %9s %9s" sram near "lead_ss" "lead_ff"]
set least [dict create slow 1e9 fast 1e9]
foreach tap $taps {
    lassign $tap sram_clock near
    set leads [sram_leads $sram_clock $near]
    foreach corner [dict keys $sram_offsets] lead $leads {
        dict set least $corner [expr {min([dict get $least $corner], $lead)}]
    }
    puts $offsets [format "%-48s %5d %9.1f %9.1f" [[$sram_clock getInst] getName] [llength $near] {*}$leads]
}
close $offsets

# register latencies, and the port registers of core_clk around their mean arrival
set on_core_clk [dict create]
foreach entry $registers {
    dict set on_core_clk [string map {\\ ""} [[[lindex $entry 0] getInst] getName]] [lindex $entry 0]
}
set port_registers [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    set name [get_full_name $cell]
    if {[dict exists $on_core_clk $name]} {
        dict set port_registers $name 1
    }
}
set latencies [dict create]
set spreads [dict create]
foreach corner [dict keys $sram_offsets] {
    set times {}
    set port_times {}
    dict for {name iterm} $on_core_clk {
        set time [clock_arrival [pin_of $iterm] $corner]
        lappend times $time
        if {[dict exists $port_registers $name]} {
            lappend port_times $time
        }
    }
    dict set latencies $corner [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    set centre [mean $port_times]
    set spread [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $centre)}}]]
    dict set spreads $corner [list [llength $port_times] $centre $spread]
}

# timing, setup at the slow corner and hold at both
report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
foreach corner [dict keys $sram_offsets] {
    report_clock_latency -scenes $corner >> $reports/cts_skew.rpt
}
report_cts -out_file $reports/cts_tree.rpt
set sram_inputs {}
foreach sram_clock $sram_clocks {
    foreach iterm [[$sram_clock getInst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
            lappend sram_inputs [pin_of $iterm]
        }
    }
}
report_checks -path_delay min -corner fast -to $sram_inputs -group_path_count [llength $sram_inputs] \
    -endpoint_path_count 1 -format end -digits 1 > $reports/cts_sram_hold.rpt

set summary [open $reports/cts_summary.rpt w]
write_timing_summary $summary
foreach corner [dict keys $sram_offsets] {
    puts $summary [format "sram_lead_%s %.1f" $corner [dict get $least $corner]]
}
dict for {corner figures} $latencies {
    puts $summary [format "register_latency_%s min %.1f mean %.1f max %.1f skew %.1f" $corner {*}$figures \
                       [expr {[lindex $figures 2] - [lindex $figures 0]}]]
}
dict for {corner figures} $spreads {
    lassign $figures count centre spread
    puts $summary [format "port_registers_%s %d mean %.1f spread %.1f limit %.1f" $corner $count $centre $spread \
                       [expr {$port_spread_share * $period}]]
}
report_vt_share $summary
close $summary
report_wns
report_tns
report_worst_slack -min

save_stage 8_cts
