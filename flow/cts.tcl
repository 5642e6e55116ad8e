source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]
set reports $flow_dir/reports
set period [get_property [get_clocks core_clk] period]

# SRAM clock pins
# They are taken off the register tree, so that the builder balances registers alone, and tapped back in below.
set clock_net [[$block findBTerm core_clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clocks] SRAM clock pins taken off core_clk"

# trees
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

# register clock pins of core_clk and the chain of tree nets above each
# A chain that passes a clock gate is marked gated, since an SRAM must never hang below a gate.
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(ICG|BUF|INV)} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set chain {}
        set gated 0
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            lappend chain $net
            set driver [driver_iterm $net]
            if {$driver eq ""} {
                break
            }
            set name [[[$driver getInst] getMaster] getName]
            if {[string match ICG* $name]} {
                set gated 1
                set net [[[$driver getInst] findITerm CLK] getNet]
            } elseif {[string match BUF* $name]} {
                set net [[[$driver getInst] findITerm A] getNet]
            } else {
                break
            }
        }
        if {[lindex $chain end] eq $clock_net} {
            lappend registers [list $iterm $gated $chain {*}[location_of $iterm]]
        }
    }
}
puts "cts: [llength $registers] register clock pins on core_clk"

# ungated tree nets of core_clk with the places of their pins
set tree_nets [dict create]
foreach entry $registers {
    if {[lindex $entry 1]} {
        continue
    }
    foreach net [lrange [lindex $entry 2] 1 end-1] {
        if {![dict exists $tree_nets [$net getName]]} {
            set places [lmap iterm [$net getITerms] {location_of $iterm}]
            dict set tree_nets [$net getName] [list $net [driver_iterm $net] $places]
        }
    }
}

# SRAM clock taps
# Each SRAM gets a buffer beside its clock pin, fed from a net of the register tree that passes within the radius.
# Those nets whose driver leads the registers around the SRAM by the offsets at both corners, with the buffer's own
# delay allowed for, are tried latest first, and the one with the least measured lead that still meets both is kept. A short stub keeps the register tree's
# balance, which a long wire to a far tap point would upset.
# A tap's rank: 0 with the margin over both offsets and the slow lead under the ceiling (least slow lead first),
# 1 with the offsets alone under the ceiling (most lead over the nearer offset first), 2 with the margin over it and 3 with the
# offsets alone (least slow lead first). Too much lead costs the SRAM inputs their setup time.
proc tap_rank {leads} {
    global sram_offsets sram_offset_margin sram_lead_ceiling
    lassign $leads slow fast
    set ceiling [expr {$sram_lead_ceiling * [dict get $sram_offsets slow]}]
    set plain [expr {$slow >= [dict get $sram_offsets slow] && $fast >= [dict get $sram_offsets fast]}]
    set margin [expr {$slow >= [dict get $sram_offsets slow] + $sram_offset_margin &&
                      $fast >= [dict get $sram_offsets fast] + $sram_offset_margin}]
    if {$margin && $slow <= $ceiling} {
        return [list 0 $slow]
    } elseif {$plain && $slow <= $ceiling} {
        return [list 1 [expr {-min($slow - [dict get $sram_offsets slow], $fast - [dict get $sram_offsets fast])}]]
    } elseif {$margin} {
        return [list 2 $slow]
    } elseif {$plain} {
        return [list 3 $slow]
    }
    return {}
}

# The radius doubles while no net near by gives the lead, or gives only far more than the slow corner's offset.
proc find_tap {sram_clock input x y means} {
    global tree_nets sram_offsets sram_buffer_delays sram_tap_radius sram_tap_tries
    set tried 0
    set met 0
    set best {}
    set seen [dict create]
    for {set radius $sram_tap_radius} {!$met && $radius <= 8 * $sram_tap_radius} {set radius [expr {2 * $radius}]} {
        set candidates {}
        dict for {name entry} $tree_nets {
            lassign $entry net driver places
            set reach 1e9
            foreach place $places {
                set reach [expr {min($reach, hypot([lindex $place 0] - $x, [lindex $place 1] - $y))}]
            }
            if {$reach > $radius} {
                continue
            }
            set fits 1
            foreach {corner offset} $sram_offsets {
                set lead [expr {[dict get $means $corner] - [clock_arrival [pin_of $driver] $corner] - [dict get $sram_buffer_delays $corner]}]
                if {$lead < $offset} {
                    set fits 0
                }
            }
            if {$fits} {
                lappend candidates [list [clock_arrival [pin_of $driver] slow] $net]
            }
        }
        set round 0
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {[dict exists $seen [lindex $candidate 1]]} {
                continue
            }
            dict set seen [lindex $candidate 1] 1
            $input connect [lindex $candidate 1]
            estimate_parasitics -placement
            incr tried
            incr round
            set trial {}
            foreach {corner offset} $sram_offsets {
                lappend trial [expr {[dict get $means $corner] - [clock_arrival [pin_of $sram_clock] $corner]}]
            }
            $input disconnect
            set rank [tap_rank $trial]
            if {$rank ne {} && ($best eq {} || [lindex $rank 0] < [lindex $best 2 0] ||
                                ([lindex $rank 0] == [lindex $best 2 0] && [lindex $rank 1] < [lindex $best 2 1]))} {
                set best [list [lindex $candidate 1] $trial $rank]
            }
            if {$best ne {} && $round >= $sram_tap_tries} {
                break
            }
        }
        set met [expr {$best ne {} && [lindex $best 2 0] == 0}]
    }
    # Where no net in reach gives the lead, the SRAM hangs on the earliest net of the tree.
    set found [expr {$best ne {}}]
    if {$best eq {}} {
        set earliest [lindex [lsort -real -index 0 [lmap {name entry} $tree_nets {
            list [clock_arrival [pin_of [lindex $entry 1]] slow] [lindex $entry 0]
        }]] 0 1]
        $input connect $earliest
        estimate_parasitics -placement
        set best [list $earliest [lmap {corner offset} $sram_offsets {
            expr {[dict get $means $corner] - [clock_arrival [pin_of $sram_clock] $corner]}
        }]]
        $input disconnect
        puts "cts: no tree net in reach gives [[$sram_clock getInst] getName] its lead"
    }
    return [list [lindex $best 0] [lindex $best 1] $tried $found]
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set taps {}
set tapped {}
set index 0
foreach sram_clock $sram_clocks {
    lassign [location_of $sram_clock] x y
    set near {}
    foreach entry $registers {
        lassign $entry iterm gated chain register_x register_y
        if {hypot($register_x - $x, $register_y - $y) <= $sram_neighbour_radius} {
            lappend near $iterm
        }
    }
    set means [dict create]
    foreach {corner offset} $sram_offsets {
        dict set means $corner [mean [lmap iterm $near {clock_arrival [pin_of $iterm] $corner}]]
    }

    set box [[$sram_clock getInst] getBBox]
    set side [expr {$x - [dbu [$box xMin]] < [dbu [$box xMax]] - $x ? -1.0 : 1.0}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation [um [expr {$x + $side}]] [um $y]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "sram_clock_$index"]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $sram_clock connect $output
    set input [$buffer findITerm A]

    lassign [find_tap $sram_clock $input $x $y $means] tap leads tried found
    $input connect $tap
    lappend tapped [list $sram_clock $input $x $y $means]

    # Where the tap leads by more than the ceiling, buffers beside the SRAM take up the excess, as long as the
    # fast corner keeps its offset and margin.
    set ceiling [expr {$sram_lead_ceiling * [dict get $sram_offsets slow]}]
    set floor [expr {[dict get $sram_offsets fast] + $sram_offset_margin}]
    set delays 0
    while {[lindex $leads 0] > $ceiling && $delays < $sram_delay_limit} {
        set feed [$sram_clock getNet]
        set delay [odb::dbInst_create $block $delay_master "sram_clock_delay_${index}_$delays"]
        $delay setLocation [um [expr {$x + $side}]] [um $y]
        $delay setPlacementStatus PLACED
        set net [odb::dbNet_create $block "sram_clock_${index}_$delays"]
        $net setSigType CLOCK
        $sram_clock disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $net
        $sram_clock connect $net
        estimate_parasitics -placement
        set trial [lmap {corner offset} $sram_offsets {
            expr {[dict get $means $corner] - [clock_arrival [pin_of $sram_clock] $corner]}
        }]
        if {[lindex $trial 1] < $floor} {
            $sram_clock disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            $sram_clock connect $feed
            break
        }
        set leads $trial
        incr delays
    }
    if {$delays} {
        puts [format "cts: %d delay buffers before %s, lead %.1f ps at SS and %.1f ps at FF" $delays \
                  [[$sram_clock getInst] getName] {*}$leads]
    }
    lappend taps [list [[$sram_clock getInst] getName] $tried [llength $near] {*}$leads]
    incr index
}

# second look
# Each buffer added to a tree net slows that net for the SRAMs tapped on it before, so every lead is measured
# again once all buffers hang on the tree, and an SRAM short of its offsets looks for its tap again. Two passes.
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set retapped 0
    foreach entry $tapped {
        lassign $entry sram_clock input x y means
        set leads [lmap {corner offset} $sram_offsets {
            expr {[dict get $means $corner] - [clock_arrival [pin_of $sram_clock] $corner]}
        }]
        if {[tap_rank $leads] ne {}} {
            continue
        }
        set old [$input getNet]
        $input disconnect
        lassign [find_tap $sram_clock $input $x $y $means] tap trial tried found
        # A far net's long stub breaks the clock slew limit, so only a net in reach that leads by more is taken.
        if {!$found || min([lindex $trial 0] - [lindex $leads 0], [lindex $trial 1] - [lindex $leads 1]) <= 0} {
            $input connect $old
            continue
        }
        $input connect $tap
        estimate_parasitics -placement
        incr retapped
        puts [format "cts: pass %d taps %s again, lead %.1f ps at SS and %.1f ps at FF" $pass \
                  [[$sram_clock getInst] getName] {*}$trial]
    }
    if {$retapped == 0} {
        break
    }
}
connect_supplies
puts "cts: [llength $taps] SRAM clock buffers tapped into the register tree"

# repairs
estimate_parasitics -placement
repair_setup_and_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SRAM clock offsets, measured again after the repairs
set offsets [open $reports/cts_sram_offsets.rpt w]
puts $offsets [format "%-48s %5s %5s %9s %9s" sram tries near "lead_ss" "lead_ff"]
set least [dict create slow 1e9 fast 1e9]
foreach tap $taps sram_clock $sram_clocks {
    lassign $tap name tries count
    set near {}
    lassign [location_of $sram_clock] x y
    foreach entry $registers {
        lassign $entry iterm gated chain register_x register_y
        if {hypot($register_x - $x, $register_y - $y) <= $sram_neighbour_radius} {
            lappend near $iterm
        }
    }
    set leads {}
    foreach {corner offset} $sram_offsets {
        set lead [expr {[mean [lmap iterm $near {clock_arrival [pin_of $iterm] $corner}]] - [clock_arrival [pin_of $sram_clock] $corner]}]
        lappend leads $lead
        dict set least $corner [expr {min([dict get $least $corner], $lead)}]
    }
    puts $offsets [format "%-48s %5d %5d %9.1f %9.1f" $name $tries $count {*}$leads]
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
