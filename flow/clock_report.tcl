source flow/common.tcl
open_stage final 1

foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT) w]
puts $report "layout $flow_dir/final.odb $flow_dir/final.spef"

proc place_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list [dbu $x] [dbu $y]]
        }
    }
    set box [$inst getBBox]
    return [list [dbu [$box xCenter]] [dbu [$box yCenter]]]
}

# insertion delay and skew over the register clock pins of each clock
set arrivals [dict create]
foreach clock {core_clk fab_clk} {
    set registers {}
    set srams {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    dict set clock_registers $clock $registers
    dict set clock_srams $clock $srams
    foreach corner {slow fast} {
        set times {}
        set untimed 0
        foreach pin [concat $registers $srams] {
            set time [clock_arrival $pin $corner]
            dict set arrivals $corner [get_full_name $pin] $time
            if {$time eq ""} {
                incr untimed
            } elseif {[lsearch -exact $srams $pin] < 0} {
                lappend times $time
            }
        }
        if {[llength $times] == 0} {
            puts $report [format "clock %s %s registers %d untimed %d" $clock $corner [llength $registers] $untimed]
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "clock %s %s registers %d untimed %d min %.1f mean %.1f max %.1f skew %.1f" \
                          $clock $corner [llength $registers] $untimed $low [mean $times] $high \
                          [expr {$high - $low}]]
    }
}

# SRAM clock lead over the register leaves around each SRAM clock pin
set neighbours {}
foreach pin [dict get $clock_registers core_clk] {
    lappend neighbours [list $pin {*}[place_of $pin]]
}
foreach sram [dict get $clock_srams core_clk] {
    lassign [place_of $sram] x y
    set near {}
    foreach entry $neighbours {
        lassign $entry pin register_x register_y
        if {hypot($register_x - $x, $register_y - $y) <= $sram_neighbour_radius} {
            lappend near [get_full_name $pin]
        }
    }
    set line [format "sram %s near %d" [get_full_name $sram] [llength $near]]
    foreach corner {slow fast} {
        set times [lmap name $near {dict get $arrivals $corner $name}]
        set own [dict get $arrivals $corner [get_full_name $sram]]
        if {[llength $near] == 0 || $own eq "" || "" in $times} {
            append line " lead_$corner none"
        } else {
            append line [format " lead_%s %.1f" $corner [expr {[mean $times] - $own}]]
        }
    }
    puts $report $line
}
puts $report "radius $sram_neighbour_radius"
close $report
