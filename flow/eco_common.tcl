source flow/common.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set touched {}
set spares_used {}

# A spare is free while every input sits on its group's tie nets and its output is open. A spare of a faster Vt
# counts as nearer than it stands by its credit (um), so that a fast group a few microns further than an RVT group
# still takes the change.
set spare_vt_credit {R 0.0 L 2.5 SL 5.0}

proc free_spare {kind x y} {
    global spare_vt_credit
    set best ""
    set best_distance 1e12
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_\[0-9\]+_${kind}_\[0-9\]+\$" [$inst getName]]} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low_* [$net getName]])} {
                set free 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
            set distance [expr {$distance - [um [dict get $spare_vt_credit $vt]]}]
        }
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free $kind spare"
    }
    return $best
}

# The spares and their tie nets are dont_touch, so both are released while a pin moves and held again after. An
# input given as an empty name stays on its tie net.
proc wire_spare {inst inputs output_net} {
    global touched spares_used
    $inst setDoNotTouch 0
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != [llength $inputs]} {
        error "eco: [$inst getName] has [llength $pins] inputs, [llength $inputs] given"
    }
    foreach iterm $pins net $inputs {
        if {$net eq ""} {
            continue
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $tie setDoNotTouch 1
        lappend touched $tie $net
    }
    [$inst findITerm Y] connect $output_net
    $inst setDoNotTouch 1
    lappend touched $output_net
    lappend spares_used $inst
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: [$net getName] has no driver"
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc move_pin {iterm net} {
    global touched
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# worst setup slack at SS of the paths that do not run through the change
# An endpoint that the change reaches counts when its worst path runs elsewhere. Where its worst path runs through
# the change, that path is reported on its own and the others to the endpoint are not separated from it.
proc other_setup_slack {through} {
    set reached {}
    foreach pin [get_fanout -from $through -endpoints_only] {
        dict set reached [get_full_name $pin] 1
    }
    set count [expr {[dict size $reached] + 50}]
    with_output_to_variable text {
        report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -format end -digits 1
    }
    set slacks {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)(?: \(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $line -> \
                  endpoint slack]} {
            continue
        }
        if {[dict exists $reached $endpoint]} {
            if {[catch {get_pins $endpoint} target] || $target eq ""} {
                set target [get_ports $endpoint]
            }
            with_output_to_variable path {
                report_checks -path_delay max -corner slow -to $target -through $through -format end -digits 1
            }
            if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $path -> changed] && $changed <= $slack} {
                continue
            }
        }
        lappend slacks $slack
    }
    if {$slacks eq ""} {
        error "eco: no path outside the change among the $count worst endpoints of each group"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# routing of the touched nets, then the revision's database, netlist, parasitics and timing
proc finish_revision {through} {
    global eco_dir reports platform touched spares_used
    set block [ord::get_db_block]

    set touched [lsort -unique $touched]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    file delete -force $reports/route_drc.rpt
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
    set violations 0
    if {[file exists $reports/route_drc.rpt]} {
        set file [open $reports/route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    check_placement -verbose

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }

    set summary [open $reports/eco_summary.rpt w]
    puts $summary "spare_gates [llength $spares_used] [lmap inst $spares_used {$inst getName}]"
    puts $summary "nets_rerouted [llength $touched] [lmap net $touched {$net getName}]"
    puts $summary "router_violations $violations"
    puts $summary "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
    close $summary
    if {$violations > 0 || [llength $unrouted] > 0} {
        write_db $eco_dir/eco_failed.odb
        error "eco: $violations violations and [llength $unrouted] unrouted nets, see $reports/route_drc.rpt"
    }

    # The database is written before extraction, as in the finish stage.
    write_db $eco_dir/final_new.odb
    write_def $eco_dir/final_new.def
    write_verilog $eco_dir/final.v

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $eco_dir/final.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_dir/final.spef
    }
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $reports/final_setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $reports/final_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

    # the worst paths through the changed logic
    foreach {corner delay name} {slow max setup_slow fast max setup_fast slow min hold_slow fast min hold_fast} {
        report_checks -path_delay $delay -corner $corner -through $through -fields {slew cap} -digits 1 \
            > $reports/eco_path_$name.rpt
    }

    set summary [open $reports/final_summary.rpt w]
    write_timing_summary $summary
    foreach {corner delay name} {slow max setup_slow fast max setup_fast slow min hold_slow fast min hold_fast} {
        with_output_to_variable text {report_checks -path_delay $delay -corner $corner -through $through -format end}
        if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
            puts $summary "eco_path_${name} $slack"
        } else {
            puts $summary "eco_path_${name} none"
        }
    }
    puts $summary "other_setup_slow [other_setup_slack $through]"
    report_vt_share $summary
    close $summary
    report_wns
    report_tns
    report_worst_slack -min

    file rename -force $eco_dir/final_new.odb $eco_dir/final.odb
    file rename -force $eco_dir/final_new.def $eco_dir/final.def
}
