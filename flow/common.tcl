source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs corner_libs macro_libs
    define_corners {*}[dict keys $corner_libs]
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    # the SRAM views are typical only and serve both corners
    dict for {corner libs} $corner_libs {
        foreach lib [concat $libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc set_layout_rules {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    # the platform leaves the two power layers without resistance
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $signal_layers -clock $clock_layers
    allow_repair_cells 0
}

proc allow_repair_cells {allowed} {
    global dont_use repair_only_cells
    if {$allowed} {
        unset_dont_use $repair_only_cells
        set_dont_use $dont_use
    } else {
        set_dont_use [concat $dont_use $repair_only_cells]
    }
}

proc report_vt_share {file} {
    global slvt_share_limit
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {double([dict get $counts SL]) / $total}]
    set text [format "vt: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%, limit %.0f%%)" $total \
                  [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}] \
                  [expr {100 * $slvt_share_limit}]]
    puts $text
    puts $file $text
    if {$share > $slvt_share_limit} {
        error "vt: the SLVT share is over its limit"
    }
}

# Stages behind the clock tree read the constraints with the tree built, so that port delays count from the
# registers' mean clock arrival.
proc open_stage {previous {clocked 0}} {
    global flow_dir func_sdc threads
    set_thread_count $threads
    read_libraries
    read_db $flow_dir/$previous.odb
    if {$clocked} {
        set ::clock_tree_built 1
    }
    read_sdc $func_sdc
    if {$clocked} {
        set_propagated_clock [all_clocks]
    }
    set_layout_rules
    if {[info exists ::env(PNR_SETUP)] && $::env(PNR_SETUP) ne ""} {
        source $::env(PNR_SETUP)
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}

# clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend pins [pin_of $iterm]
                }
            }
        }
    }
    return $pins
}

# setup repair, then hold at both corners
# The SRAM inputs keep more hold margin than the registers, through the uncertainty at their clock pins.
proc repair_setup_and_hold {} {
    global hold_margin sram_hold_uncertainty
    set sram_pins [sram_clock_pins]
    allow_repair_cells 1
    if {[info exists ::repair_setup_margin]} {
        # setup slack kept in hand for the routed wires, also against the delay that hold repair adds
        repair_timing -setup -setup_margin $::repair_setup_margin
        set_clock_uncertainty -hold $sram_hold_uncertainty $sram_pins
        repair_timing -hold -hold_margin $hold_margin -setup_margin $::repair_setup_margin
    } else {
        repair_timing -setup
        set_clock_uncertainty -hold $sram_hold_uncertainty $sram_pins
        repair_timing -hold -hold_margin $hold_margin
    }
    unset_clock_uncertainty -hold $sram_pins
    allow_repair_cells 0
}

proc worst_slack_at {corner delay} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end}
    set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {set slack}]
    return [tcl::mathfunc::min {*}$slacks]
}

proc write_timing_summary {file} {
    puts $file "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
    puts $file "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
    puts $file "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
    foreach corner {slow fast} {
        puts $file [format "setup_wns_%s %.1f" $corner [worst_slack_at $corner max]]
        puts $file [format "hold_wns_%s %.1f" $corner [worst_slack_at $corner min]]
    }
}
