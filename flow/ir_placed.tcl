source flow/common.tcl
open_stage 7_place

set block [ord::get_db_block]

# M8 and M9 at the kit's 0.401 ohm a square, which the sign-off drop takes, rather than the extraction values
# that the flow gives them for timing (0.336 and 0.356 ohm a square at the minimum width).
set_layer_rc -layer M8 -resistance [expr {0.401 / 0.04 * 1e-3}]
set_layer_rc -layer M9 -resistance [expr {0.401 / 0.04 * 1e-3}]

set out_dir [expr {[info exists ::env(IR_PLACED_DIR)] ? $::env(IR_PLACED_DIR) : "$flow_dir/reports"}]
file mkdir $out_dir
file delete $out_dir/ir_placed.rpt

# supplies
# The slow corner is the one the flow times and repairs at, and the drop is taken against the nominal 0.7 V.
set corner slow
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner

# activity
# Every data net toggles 0.2 times a cycle instead of taking the activity propagated from the inputs, which
# piles up in the XOR trees of the port band and puts three times the workload's power there.
estimate_parasitics -placement
set activity 0.2
set_power_activity -global -activity $activity -duty 0.5
set sta_corner [sta::find_corner $corner]

proc power_of {inst} {
    return [sta::instance_power [sta::find_instance [$inst getName]] $::sta_corner]
}

proc add_power {inst watts} {
    global added
    if {![info exists added($inst)]} {
        set added($inst) 0.0
    }
    set added($inst) [expr {$added($inst) + $watts}]
}

# clock gates
# Before the clock tree a gate drives all of its clock pins through one net, so its switching power would sit in
# one cell. It is shared out over those pins instead, among which the tree's buffers will stand.
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set sinks [lmap sink [[$iterm getNet] getITerms] {
            expr {[[$sink getMTerm] getSigType] eq "CLOCK" ? [$sink getInst] : [continue]}
        }]
        if {[llength $sinks] == 0} {
            continue
        }
        set switching [lindex [power_of $inst] 1]
        add_power $inst [expr {-$switching}]
        foreach sink $sinks {
            add_power $sink [expr {$switching / [llength $sinks]}]
        }
        incr gates
    }
}

# SRAM power
# Each SRAM counts at no less than the power budget's floor, and the sign-off settings' macro_mw is added to its
# Liberty power, as the sign-off does.
set sram_floor [expr {$sram_floor_mw * 1e-3}]
set macro_extra [dict create]
set settings [open [expr {[info exists ::env(POWER_TOML)] ? $::env(POWER_TOML) : "signoff/wbh.power.toml"}]]
foreach line [split [read $settings] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> cell milliwatts]} {
        dict set macro_extra $cell [expr {$milliwatts * 1e-3}]
    }
}
close $settings
set srams 0
set raised 0.0
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set own [lindex [power_of $inst] 3]
    set extra [expr {[dict exists $macro_extra $cell] ? [dict get $macro_extra $cell] : 0.0}]
    set power [expr {max($own + $extra, $sram_floor)}]
    add_power $inst [expr {$power - $own}]
    set raised [expr {$raised + $power - $own}]
    incr srams
}

foreach inst [array names added] {
    if {$added($inst) != 0} {
        set power [expr {[lindex [power_of $inst] 3] + $added($inst)}]
        set_pdnsim_inst_power -inst [$inst getName] -power $power -corner $corner
    }
}
set design_power [expr {[lindex [sta::design_power $sta_corner] 3] + $raised}]

# feed points
# Sources sit every 40 um along each M9 strap, as in the sign-off settings, and are taken from the same DEF.
set source_dir $out_dir/ir_placed_sources
exec python3 scripts/power_sources.py --def $flow_dir/7_place.def --vsrc $source_dir --volts $supply

# worst drop of a net in a voltage file: drop, x, y, pin
proc worst_drop {net voltages} {
    set nominal [expr {$net eq "VDD" ? $::supply : 0.0}]
    set worst -1.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        set drop [expr {abs($nominal - $volts)}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $x $y $inst/$pin]
        }
    }
    close $file
    if {$worst < 0} {
        error "ir_placed: no pin of $net in $voltages"
    }
    return [list $worst {*}$place]
}

proc report_drop {report label net worst x y pin {extra ""}} {
    puts $report [string trim [format "%s %s drop_mv %.2f drop_pct %.2f worst_um %s %s pin %s %s" $label $net \
                                   [expr {$worst * 1e3}] [expr {100 * $worst / $::supply}] $x $y $pin $extra]]
}

# drop of each net
set report [open $out_dir/ir_placed.rpt.new w]
puts $report "layout $flow_dir/7_place.odb"
puts $report [format "corner %s supply_v %.3f activity %.2f" $corner $supply $activity]
puts $report [format "power_mw %.2f srams %d sram_raised_mw %.2f clock_gates %d" [expr {$design_power * 1e3}] \
                  $srams [expr {$raised * 1e3}] $gates]
foreach net {VDD VSS} {
    set voltages $out_dir/ir_placed_$net.csv
    analyze_power_grid -net $net -corner $corner -vsrc $source_dir/$net.vsrc -voltage_file $voltages \
        -error_file $out_dir/ir_placed_$net.err
    report_drop $report net $net {*}[worst_drop $net $voltages]
}

# clock buffers at the weak rail points
# The tree is not built yet, and its buffers are the largest single loads on a rail: under the workload the
# largest of s23 drew 29.9 uW, and where it stood a cut M7 strap left 10 um of rail without a via stack. So one
# buffer of that power is put at each of the rail points farthest from a stack, and the grid is solved again.
set probe_master [[ord::get_db] findMaster $clock_root_buffer]
set probe_watts 30e-6
set probe_count 60
set probe_spacing [um 10.0]
# M1 and M2 rails in parallel, at the platform's 70.4 and 46.2 ohm/um, only to rank the points before the solve
set rail_ohms_per_um 27.9

# rows by the rail at their bottom and top edge
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] bottom]
    dict lappend rows_at [$box yMax] [list [$box xMin] [$box xMax] [$row getOrient] top]
}

# rail points farthest from an M2 to M7 stack
foreach net {VDD VSS} {
    set rails {}
    set stacks [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
                    dict lappend stacks [$box yCenter] [$box xCenter]
                }
            } elseif {[[$box getTechLayer] getName] eq "M1" && [$box getDX] > [$box getDY]} {
                lappend rails [list [$box yCenter] [$box xMin] [$box xMax]]
            }
        }
    }

    set base [dict create]
    set file [open $out_dir/ir_placed_$net.csv]
    gets $file
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y volts
        dict lappend base [um $y] [list [um $x] [expr {abs($nominal - $volts)}]]
    }
    close $file
    dict for {y pins} $base {
        dict set base $y [lsort -integer -index 0 $pins]
    }

    set points {}
    foreach rail $rails {
        lassign $rail y x0 x1
        if {![dict exists $rows_at $y]} {
            continue
        }
        set feeds [lsort -integer [lmap x [expr {[dict exists $stacks $y] ? [dict get $stacks $y] : {}}] {
            expr {$x >= $x0 && $x <= $x1 ? $x : [continue]}
        }]]
        if {[llength $feeds] == 0} {
            error "ir_placed: the $net rail at y [dbu $y] from [dbu $x0] to [dbu $x1] meets no via stack"
        }
        set ends [list $x0 [lindex $feeds 0] $x1 [lindex $feeds end]]
        set spans {}
        foreach {x feed} $ends {
            lappend spans [list $x [expr {$rail_ohms_per_um * [dbu [expr {abs($x - $feed)}]]}]]
        }
        foreach a [lrange $feeds 0 end-1] b [lrange $feeds 1 end] {
            lappend spans [list [expr {($a + $b) / 2}] [expr {$rail_ohms_per_um * [dbu [expr {$b - $a}]] / 4.0}]]
        }
        foreach span $spans {
            lassign $span x ohms
            set drop 0.0
            if {[dict exists $base $y]} {
                set pins [dict get $base $y]
                set index [lsearch -integer -sorted -bisect -index 0 $pins $x]
                set drop [lindex $pins [expr {max($index, 0)} ] 1]
            }
            lappend points [list [expr {$drop + $ohms * $probe_watts / $supply}] $x $y]
        }
    }

    if {[llength $points] == 0} {
        error "ir_placed: no M1 rail of $net lies on a row edge"
    }

    # spread the probes, so that each sees mostly its own current
    set taken {}
    foreach point [lsort -real -decreasing -index 0 $points] {
        lassign $point estimate x y
        set near 0
        foreach other $taken {
            if {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2]) < $probe_spacing} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend taken $point
        }
        if {[llength $taken] >= $probe_count} {
            break
        }
    }
    dict set probe_points $net $taken
}

# probe cells, in the row beside each point so that their supply pins lie on its rail
# Each net is solved with its own probes only, and they are removed before the other net's, since a probe cell
# would also draw on the rail at its other edge.
set probe_width [$probe_master getWidth]
dict for {net points} $probe_points {
    set probes {}
    foreach point $points {
        lassign $point estimate x y
        set placed 0
        foreach row [dict get $rows_at $y] {
            lassign $row x0 x1 orient edge
            if {$x < $x0 || $x > $x1} {
                continue
            }
            set left [expr {min(max($x - $probe_width / 2, $x0), $x1 - $probe_width)}]
            set inst [odb::dbInst_create $block $probe_master ir_probe_${net}_[llength $probes]]
            $inst setOrient $orient
            $inst setLocation $left [expr {$edge eq "bottom" ? $y : $y - $row_height}]
            $inst setPlacementStatus PLACED
            foreach supply_net {VDD VSS} {
                [$inst findITerm $supply_net] connect [$block findNet $supply_net]
            }
            set_pdnsim_inst_power -inst [$inst getName] -power $probe_watts -corner $corner
            lappend probes $inst
            set placed 1
            break
        }
        if {!$placed} {
            error "ir_placed: no row holds the $net rail point at ([dbu $x], [dbu $y])"
        }
    }

    set voltages $out_dir/ir_probed_$net.csv
    analyze_power_grid -net $net -corner $corner -vsrc $source_dir/$net.vsrc -voltage_file $voltages \
        -error_file $out_dir/ir_probed_$net.err
    report_drop $report probed $net {*}[worst_drop $net $voltages] \
        [format "probes %d probe_uw %.1f" [llength $probes] [expr {$probe_watts * 1e6}]]
    foreach inst $probes {
        odb::dbInst_destroy $inst
    }
}
close $report
file rename -force $out_dir/ir_placed.rpt.new $out_dir/ir_placed.rpt
