source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set reports $flow_dir/reports
set period [get_property [get_clocks core_clk] period]
set clock_net [[$block findBTerm core_clk] getNet]

# trees
# The builder balances the SRAM clock pins with the registers and gives each its own leaf buffer, which the taps
# below move up the tree.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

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

proc leads_met {leads margin} {
    global sram_offsets
    foreach lead $leads offset [dict values $sram_offsets] {
        if {$lead < $offset + $margin} {
            return 0
        }
    }
    return 1
}

# SRAM clock taps
# Each SRAM's leaf buffer is fed from its own branch one level further up at a time, until the lead meets both
# offsets with the margin. A tap on the SRAM's own branch loads a net above the registers around it, so it shifts
# their clock with its stub rather than skewing them. Lead past the ceiling goes into delay buffers beside the
# SRAM, as long as the fast corner keeps its offset and margin.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set ceiling [expr {$sram_lead_ceiling * [dict get $sram_offsets slow]}]
set floor [expr {[dict get $sram_offsets fast] + $sram_offset_margin}]
set taps {}
set index 0
foreach sram_clock $sram_clocks {
    lassign [location_of $sram_clock] x y
    set near [neighbours $x $y]
    set leaf [$sram_clock getNet]
    if {[llength [$leaf getITerms]] > 2 || ![string match BUF* [[[[driver_iterm $leaf] getInst] getMaster] getName]]} {
        set box [[$sram_clock getInst] getBBox]
        set side [expr {$x - [dbu [$box xMin]] < [dbu [$box xMax]] - $x ? -1.0 : 1.0}]
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
        $buffer setLocation [um [expr {$x + $side}]] [um $y]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block "sram_clock_$index"]
        $output setSigType CLOCK
        $sram_clock disconnect
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $output
        $sram_clock connect $output
        estimate_parasitics -placement
    }
    set input [[[driver_iterm [$sram_clock getNet]] getInst] findITerm A]

    set branch {}
    set net [$input getNet]
    while {$net ne "NULL" && $net ne $clock_net} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
        lappend branch $net
    }
    set leads [sram_leads $sram_clock $near]
    set level 0
    foreach net $branch {
        if {[leads_met $leads $sram_offset_margin]} {
            break
        }
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set leads [sram_leads $sram_clock $near]
        incr level
    }

    set delays 0
    while {[lindex $leads 0] > $ceiling && $delays < $sram_delay_limit} {
        set feed [$sram_clock getNet]
        set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_${index}_$delays"]
        set box [[$sram_clock getInst] getBBox]
        $delay setLocation [um [expr {$x + ($x - [dbu [$box xMin]] < [dbu [$box xMax]] - $x ? -1.5 : 1.5)}]] [um $y]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "sram_clock_${index}_$delays"]
        $net setSigType CLOCK
        $sram_clock disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $sram_clock connect $net
        estimate_parasitics -placement
        set trial [sram_leads $sram_clock $near]
        if {[lindex $trial 1] < $floor} {
            $sram_clock disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            $sram_clock connect $feed
            estimate_parasitics -placement
            break
        }
        set leads $trial
        incr delays
    }
    puts [format "cts: %s tapped %d levels up with %d delay buffers, lead %.1f ps at SS and %.1f ps at FF" \
              [[$sram_clock getInst] getName] $level $delays {*}$leads]
    lappend taps [list $sram_clock $input $branch $level $near]
    incr index
}

# second look
# Later taps load the nets above earlier ones, so every lead is measured again, and an SRAM short of its offsets
# and margin moves one more level up.
set moved 0
foreach tap $taps {
    lassign $tap sram_clock input branch level near
    set leads [sram_leads $sram_clock $near]
    if {[leads_met $leads $sram_offset_margin] || $level >= [llength $branch]} {
        continue
    }
    $input disconnect
    $input connect [lindex $branch $level]
    estimate_parasitics -placement
    incr moved
    puts [format "cts: %s tapped one more level up, lead %.1f ps at SS and %.1f ps at FF" \
              [[$sram_clock getInst] getName] {*}[sram_leads $sram_clock $near]]
}
puts "cts: $moved SRAM taps moved in the second look"
connect_supplies

# repairs
estimate_parasitics -placement
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock offsets, measured again after the repairs
set offsets [open $reports/cts_sram_offsets.rpt w]
puts $offsets [format "%-48s %5s %5s %9s %9s" sram levels near "lead_ss" "lead_ff"]
set least [dict create slow 1e9 fast 1e9]
foreach tap $taps {
    lassign $tap sram_clock input branch level near
    set leads [sram_leads $sram_clock $near]
    foreach corner [dict keys $sram_offsets] lead $leads {
        dict set least $corner [expr {min([dict get $least $corner], $lead)}]
    }
    puts $offsets [format "%-48s %5d %5d %9.1f %9.1f" [[$sram_clock getInst] getName] $level [llength $near] {*}$leads]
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
