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
# Each SRAM counts at no less than the 3 mW of the power budget, and the sign-off settings' macro_mw is added
# to its Liberty power, as the sign-off does.
set sram_floor 3.0e-3
set macro_extra [dict create]
set settings [open signoff/wbh.power.toml]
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
    set nominal [expr {$net eq "VDD" ? $supply : 0.0}]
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
    puts $report [format "net %s drop_mv %.2f drop_pct %.2f worst_um %s %s pin %s" $net [expr {$worst * 1e3}] \
                      [expr {100 * $worst / $supply}] {*}$place]
}
close $report
file rename -force $out_dir/ir_placed.rpt.new $out_dir/ir_placed.rpt
