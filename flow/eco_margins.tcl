source flow/eco_common.tcl
source flow/eco_snoop.tcl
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

set block [ord::get_db_block]
set snoop [squash_decode]
set decode [dict get $snoop decode]
set decode_out [get_pins [$decode getName]/Y]
set squash_inputs [lmap inst [squash_registers] {pin_of [$inst findITerm D]}]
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

# free spare groups nearest the decode
lassign [centre $decode] x y
set register_centre [centre [driver_of [dict get $snoop type0_low]]]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(nor2x2|ao22x2)_[0-9]+$} [$inst getName] -> group kind]} {
        lassign [centre $inst] gx gy
        dict lappend groups $group [list $kind $gx $gy]
    }
}
set nearest {}
dict for {group gates} $groups {
    set gx [mean [lmap gate $gates {lindex $gate 1}]]
    set gy [mean [lmap gate $gates {lindex $gate 2}]]
    lappend nearest [list [expr {hypot($gx - $x, $gy - $y)}] $group $gx $gy \
                         [expr {hypot($gx - [lindex $register_centre 0], $gy - [lindex $register_centre 1])}]]
}
set nearest [lrange [lsort -real -index 0 $nearest] 0 2]
foreach entry $nearest {
    lassign $entry distance group gx gy to_register
    puts $report [format "group %s at (%.1f, %.1f) um, %.1f um from the decode, %.1f um from snoop_type\[0\]" \
                      $group {*}[lmap value [list $gx $gy $distance $to_register] {dbu [expr {round($value)}]}]]
}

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

set origins [lmap inst $spares_used {$inst getLocation}]
set used_centre [list [mean [lmap inst $spares_used {lindex [centre $inst] 0}]] \
                     [mean [lmap inst $spares_used {lindex [centre $inst] 1}]]]
set targets {}
foreach entry [lrange $nearest 1 end] {
    lappend targets "group_[lindex $entry 1]" [lindex $entry 2] [lindex $entry 3]
}
lappend targets at_snoop_register {*}$register_centre
foreach {label tx ty} $targets {
    set dx [expr {round($tx - [lindex $used_centre 0])}]
    set dy [expr {round($ty - [lindex $used_centre 1])}]
    foreach inst $spares_used origin $origins {
        lassign $origin ox oy
        $inst setLocation [expr {$ox + $dx}] [expr {$oy + $dy}]
    }
    estimate_parasitics -placement
    set slack [setup_slack -through $decode_out]
    puts $report [format "estimate moved_%s through_decode %s cost %.1f" $label $slack [expr {$estimate_base - $slack}]]
}
close $report
