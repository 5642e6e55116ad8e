source flow/common.tcl
open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# clock domain of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq {}} {
            return {}
        }
        lassign $driver kind what
        if {$kind eq "port"} {
            return $what
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return {}
        }
    }
    return {}
}

# flops whose data input reaches a flop of the other clock within a few gates
proc captures_crossing {inst domain} {
    global flop_domain
    set frontier [list [$inst findITerm D]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach iterm $frontier {
            set driver [driver_of [$iterm getNet]]
            if {[lindex $driver 0] ne "cell"} {
                continue
            }
            set source [[lindex $driver 1] getInst]
            if {[dict exists $flop_domain $source]} {
                if {[dict get $flop_domain $source] ne $domain} {
                    return 1
                }
                continue
            }
            foreach input [$source getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    return 0
}

# scan flops by clock
set flop_domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set flop_domain $inst [clock_root [$inst findITerm CLK]]
    }
}
set core_flops {}
set fab_flops {}
dict for {inst domain} $flop_domain {
    switch -- $domain {
        core_clk { lappend core_flops $inst }
        fab_clk { lappend fab_flops $inst }
        default { error "scan: [$inst getName] has no clock from core_clk or fab_clk" }
    }
}
puts "scan: [llength $core_flops] flops on core_clk, [llength $fab_flops] on fab_clk"

# order by location
# Each chain takes a strip of equal count, runs down its west half and back up its east half in bands of
# a few rows, so that both ends lie at the north edge next to the scan pins.
proc location {inst} {
    set box [$inst getBBox]
    return [list [dbu [$box xCenter]] [dbu [$box yCenter]]]
}

proc serpentine {flops downward} {
    set band 3.0
    set rows [dict create]
    foreach inst $flops {
        lassign [location $inst] x y
        dict lappend rows [expr {int(floor($y / $band))}] [list $x $inst]
    }
    set order [lsort -integer [dict keys $rows]]
    if {$downward} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach row $order {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend result [lindex $entry 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $result
}

proc order_strip {flops} {
    set by_x [lsort -real -index 0 [lmap inst $flops {list [lindex [location $inst] 0] $inst}]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
    set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

set chains {}
set by_x [lsort -real -index 0 [lmap inst $core_flops {list [lindex [location $inst] 0] $inst}]]
set count [llength $by_x]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [list core_clk [order_strip [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]]]
}
lappend chains [list fab_clk [order_strip $fab_flops]]

# no chain ends on the first stage of a synchroniser
set ordered {}
foreach entry $chains {
    lassign $entry domain flops
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [captures_crossing [lindex $flops $end] $domain]} {
        incr end -1
    }
    if {$end != [llength $flops] - 1} {
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
    }
    lappend ordered [list $domain $flops]
}
set chains $ordered

# stitch
set scan_en [[$block findBTerm scan_en] getNet]
set enables {}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $flow_dir/scan_chains.txt w]
set report [open $flow_dir/reports/scan_chains.rpt w]
set chain 0
foreach entry $chains {
    lassign $entry domain flops
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        lappend enables [$inst findITerm SE]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
            $output connect $net
        }
    }

    # The port's tie cell gives way to a buffer from the last flop, which keeps the port off the flop's own net.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            set used 0
            foreach other [$tie getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [location [lindex $flops end]] x y
    $buffer setLocation [um $x] [um $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    puts $listing "chain $chain $domain [llength $flops]"
    foreach inst $flops {
        puts $listing [$inst getName]
    }
    puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $domain [llength $flops] \
                      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr chain
}
close $listing
close $report

# scan enable tree
# Runs of consecutive chain flops lie close together, so each run gets one buffer at its centre, and the
# buffers are grouped the same way up to the port.
proc buffer_level {loads fanout master_name level} {
    global block
    set master [[ord::get_db] findMaster $master_name]
    set inputs {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set index [llength $inputs]
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_${level}_$index"]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        set run [lrange $loads $first [expr {$first + $fanout - 1}]]
        foreach iterm $run {
            $iterm connect $net
            lassign [location [$iterm getInst]] load_x load_y
            set x [expr {$x + $load_x / [llength $run]}]
            set y [expr {$y + $load_y / [llength $run]}]
        }
        $buffer setLocation [um $x] [um $y]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# The lane clock gates stand in four channels across the die, so they are taken in order of place and
# only a few share a buffer.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list $inst {*}[location $inst]]
    }
}
set channels {}
set channel {}
set last_x {}
foreach gate [lsort -real -index 1 $gates] {
    set x [lindex $gate 1]
    if {$last_x ne {} && $x - $last_x > $lane_channel / 2} {
        lappend channels $channel
        set channel {}
    }
    lappend channel $gate
    set last_x $x
}
lappend channels $channel
set gate_enables {}
foreach channel $channels {
    foreach gate [lsort -real -index 2 $channel] {
        set iterm [[lindex $gate 0] findITerm SE]
        $iterm disconnect
        lappend gate_enables $iterm
    }
}
puts "scan: [llength $gates] clock gates in [llength $channels] channels"
set loads [concat [buffer_level $enables $enable_fanout BUFx4_ASAP7_75t_R 1] \
               [buffer_level $gate_enables $gate_enable_fanout BUFx4_ASAP7_75t_R gate]]
set enables [concat $enables $gate_enables]
set level 1
while {[llength $loads] > $enable_fanout / 2} {
    incr level
    set loads [buffer_level $loads [expr {$enable_fanout / 2}] BUFx8_ASAP7_75t_R $level]
}
# One root buffer stands beside the port. scan_en is a constant under both modes' case analysis, so repair never
# sizes or buffers its nets, and a port net that spread to the top buffers across the die broke the slew limit
# (s20: 0.37 ns at scan_en_buffer_3_2/A against 0.32 ns).
incr level
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] "scan_en_buffer_root"]
set root_net [odb::dbNet_create $block "scan_en_root"]
[$root findITerm Y] connect $root_net
foreach iterm $loads {
    $iterm connect $root_net
}
lassign [[$block findBTerm scan_en] getFirstPinLocation] found pin_x pin_y
$root setLocation $pin_x [expr {$pin_y - [um 2.0]}]
$root setPlacementStatus PLACED
[$root findITerm A] connect $scan_en
puts "scan: scan_en reaches [llength $enables] pins through $level levels of buffers"
connect_supplies

set lengths [lmap entry [lrange $chains 0 end-1] {llength [lindex $entry 1]}]
puts "scan: core chains [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, fabric chain [llength [lindex $chains end 1]]"

save_stage 5_scan_stitch
