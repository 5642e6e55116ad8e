source flow/eco_common.tcl
source flow/eco_snoop.tcl
source flow/eco_credit.tcl
open_stage final 1
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/final.spef
}

proc setup_slack {args} {
    with_output_to_variable text {report_checks -path_delay max -corner slow {*}$args -format end -digits 1}
    if {[regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} {
        return $slack
    }
    return none
}

# the three free spare groups nearest a point, with their distance from it and from a reference point
proc nearest_groups {kinds x y reference} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_(\[0-9\]+)_($kinds)_\[0-9\]+\$" [$inst getName] -> group kind]} {
            lassign [centre $inst] gx gy
            dict lappend groups $group [list $kind $gx $gy [$inst getMaster]]
        }
    }
    set nearest {}
    dict for {group gates} $groups {
        set gx [mean [lmap gate $gates {lindex $gate 1}]]
        set gy [mean [lmap gate $gates {lindex $gate 2}]]
        regexp {_ASAP7_75t_(R|L|SL)$} [[lindex $gates 0 3] getName] -> vt
        lappend nearest [list [expr {hypot($gx - $x, $gy - $y)}] $group $gx $gy \
                             [expr {hypot($gx - [lindex $reference 0], $gy - [lindex $reference 1])}] $vt]
    }
    return [lrange [lsort -real -index 0 $nearest] 0 2]
}

proc report_groups {report nearest from reference} {
    foreach entry $nearest {
        lassign $entry distance group gx gy to_reference vt
        set line [format "group %s at (%.1f, %.1f) um, %.1f um from the %s, %.1f um from %s" $group \
                      {*}[lmap value [list $gx $gy $distance] {dbu [expr {round($value)}]}] $from \
                      [dbu [expr {round($to_reference)}]] $reference]
        if {$vt ne "R"} {
            append line ", [string map {L LVT SL SLVT} $vt] gates"
        }
        puts $report $line
    }
}

# The spares of a change are moved onto each target in turn, and back to their places after.
proc report_moves {report through label estimate_base targets} {
    global spares_used
    set origins [lmap inst $spares_used {$inst getLocation}]
    set used_centre [list [mean [lmap inst $spares_used {lindex [centre $inst] 0}]] \
                         [mean [lmap inst $spares_used {lindex [centre $inst] 1}]]]
    foreach {target tx ty} $targets {
        set dx [expr {round($tx - [lindex $used_centre 0])}]
        set dy [expr {round($ty - [lindex $used_centre 1])}]
        foreach inst $spares_used origin $origins {
            lassign $origin ox oy
            $inst setLocation [expr {$ox + $dx}] [expr {$oy + $dy}]
        }
        estimate_parasitics -placement
        set slack [setup_slack -through $through]
        puts $report [format "estimate moved_%s %s %s cost %.1f" $target $label $slack [expr {$estimate_base - $slack}]]
    }
    foreach inst $spares_used origin $origins {
        $inst setLocation {*}$origin
    }
}

set block [ord::get_db_block]
set snoop [squash_decode]
set decode [dict get $snoop decode]
set decode_out [get_pins [$decode getName]/Y]
set squash_inputs [lmap inst [squash_registers] {pin_of [$inst findITerm D]}]
set compare [credit_compare]
set compare_inst [dict get $compare load_inst]
set report [open $reports/margins.rpt w]

# base paths on the extracted wires
puts $report "base setup_wns_slow [worst_slack_at slow max]"
foreach key {valid_low type0_low type1_low} {
    set register [driver_of [dict get $snoop $key]]
    set clock_pin [get_pins [$register getName]/CLK]
    puts $report [format "base %s to_squash %s through_decode %s" [$register getName] \
        [setup_slack -from $clock_pin -to $squash_inputs] [setup_slack -from $clock_pin -through $decode_out]]
}
puts $report "base through_decode [setup_slack -through $decode_out]"

# The revision's own report times the compare through the output of the gate whose pin ECO A moves, which takes
# in the paths through its other inputs too. The estimates below time it through the moved pin alone.
set term_pin [pin_of [dict get $compare term_load]]
puts $report [format "base credit_compare %s %s through_term_pin %s through_compare %s" [dict get $compare shape] \
                  [get_full_name $term_pin] [setup_slack -through $term_pin] \
                  [setup_slack -through [get_pins [$compare_inst getName]/Y]]]

# free spare groups nearest the decode
lassign [centre $decode] x y
set register_centre [centre [driver_of [dict get $snoop type0_low]]]
set nearest [nearest_groups nor2x2|ao22x2 $x $y $register_centre]
report_groups $report $nearest decode "snoop_type\[0\]"

# the change with estimated wires, then the same gates moved
# The cost of each is taken against the estimate of the base, not against the extracted figures.
estimate_parasitics -placement
set estimate_base [setup_slack -through $decode_out]
puts $report "estimate base through_decode $estimate_base"
wire_squash_types $snoop $x $y
estimate_parasitics -placement
set slack [setup_slack -through $decode_out]
puts $report [format "estimate eco_b %s through_decode %s cost %.1f" [join [lmap inst $spares_used {$inst getName}]] \
                  $slack [expr {$estimate_base - $slack}]]

set targets {}
foreach entry [lrange $nearest 1 end] {
    lappend targets "group_[lindex $entry 1]" [lindex $entry 2] [lindex $entry 3]
}
lappend targets at_snoop_register {*}$register_centre
report_moves $report $decode_out through_decode $estimate_base $targets

# credit compare of ECO A, as the decode above
lassign [centre [dict get $compare near]] x y
set credit_register [driver_of [lindex [dict get $compare low_bits] 0]]
set register_centre [centre $credit_register]
set kinds [expr {[dict get $compare shape] eq "term" ? "nor2x2|invx4" : "ao22x2"}]
set nearest [nearest_groups $kinds $x $y $register_centre]
report_groups $report $nearest compare "credit_count\[2\]"

estimate_parasitics -placement
set estimate_base [setup_slack -through $term_pin]
puts $report "estimate base through_term_pin $estimate_base"
set spares_used {}
wire_credit_term $compare $x $y
estimate_parasitics -placement
set slack [setup_slack -through $term_pin]
puts $report [format "estimate eco_a %s through_term_pin %s cost %.1f" [join [lmap inst $spares_used {$inst getName}]] \
                  $slack [expr {$estimate_base - $slack}]]

set targets {}
foreach entry [lrange $nearest 1 end] {
    lappend targets "group_[lindex $entry 1]" [lindex $entry 2] [lindex $entry 3]
}
lappend targets at_credit_register {*}$register_centre
report_moves $report $term_pin through_term_pin $estimate_base $targets
close $report
