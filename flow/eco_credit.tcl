# credit compare of the probe issue logic
# The compare credits >= 4 holds the term ~credits[3] & ~credits[2] inside the cone of the probe valid register,
# from the inverted register outputs. For 12 that term becomes ~(credits[3] & credits[2]), and the rest of the
# compare, ~credits[7:4], stays as it is. Release 1.0 has the term as an AND2 of its own, read by an AO21 of the
# issue logic (shape term). The grade at 1.4 GHz has the whole compare, credits < 4, on a net of its own, from an
# AND2 of the term and the AND4 of ~credits[7:4] or from one AND3 of all three (shape compare). That net also
# feeds the counter's zero test, so only its load in the issue cone may move. The result holds the gate whose
# output loses that load, the load, the gate to take spares beside, the inverted outputs of credits[2] and
# credits[3] and the AND4's output.
proc credit_compare {} {
    set block [ord::get_db_block]

    set credit_bits [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_harvest_buf\.credit_count\\?\[([0-7])\\?\]} [$inst getName] -> bit]} {
            dict set credit_bits $bit [[$inst findITerm QN] getNet]
        }
    }
    if {[dict size $credit_bits] != 8} {
        error "eco_a: [dict size $credit_bits] credit register bits found, 8 expected"
    }

    set valid_registers {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_probe_arb\.valid\$} [$inst getName]] && [$inst findITerm D] ne "NULL"} {
            lappend valid_registers $inst
        }
    }
    if {[llength $valid_registers] != 1} {
        error "eco_a: [llength $valid_registers] probe valid registers found, 1 expected"
    }
    set valid_d [[lindex $valid_registers 0] findITerm D]

    set issue_cone {}
    foreach cell [get_fanin -to [pin_of $valid_d] -only_cells] {
        if {[get_full_name $cell] ne ""} {
            lappend issue_cone [sta::sta_to_db_inst $cell]
        }
    }
    set low_bits [list [dict get $credit_bits 2] [dict get $credit_bits 3]]
    set high_bits [lmap bit {4 5 6 7} {dict get $credit_bits $bit}]

    # the term's own AND2, or an AND3 with the AND4 of the high bits
    set term_gates {}
    set merged_gates {}
    foreach inst $issue_cone {
        set inputs [input_nets $inst]
        set rest [lmap net $inputs {if {$net in $low_bits} continue; set net}]
        if {[lsort $inputs] eq [lsort $low_bits]} {
            lappend term_gates $inst
        } elseif {[llength $inputs] == 3 && [llength $rest] == 1 && [string match AND3* [[$inst getMaster] getName]] &&
                  [high_term [lindex $rest 0] $high_bits]} {
            lappend merged_gates [list $inst [lindex $rest 0]]
        }
    }
    if {[llength $term_gates] == 1 && [string match AND2* [[[lindex $term_gates 0] getMaster] getName]]} {
        set term_gate [lindex $term_gates 0]
        set term_load [cone_load $term_gate $issue_cone]
        set load_inst [$term_load getInst]
        set rest [lmap net [input_nets $load_inst] {if {$net eq [$term_load getNet]} continue; set net}]
        set shape term
        set high ""
        if {[string match AND2* [[$load_inst getMaster] getName]] && [llength $rest] == 1 &&
            [high_term [lindex $rest 0] $high_bits]} {
            set shape compare
            set term_gate $load_inst
            set high [lindex $rest 0]
        }
    } elseif {[llength $term_gates] == 0 && [llength $merged_gates] == 1} {
        set shape compare
        lassign [lindex $merged_gates 0] term_gate high
    } else {
        set found [concat [lmap gate $term_gates {$gate getName}] [lmap gate $merged_gates {[lindex $gate 0] getName}]]
        error "eco_a: the term of credits\[3:2\] is neither one AND2 nor one AND3 with the AND4 of credits\[7:4\] in\
               the issue cone: $found"
    }

    # The new term is wired beside the gate that reads the old one. The new compare replaces the old compare gate,
    # which stands beside the credit register and the AND4, so it is wired there.
    set term_load [cone_load $term_gate $issue_cone]
    set near [expr {$shape eq "term" ? [$term_load getInst] : $term_gate}]
    return [dict create shape $shape term_gate $term_gate term_net [$term_load getNet] term_load $term_load \
                load_inst [$term_load getInst] near $near low_bits $low_bits high_term $high \
                valid [lindex $valid_registers 0]]
}

# whether a net is the AND4 of the inverted high credit bits
proc high_term {net high_bits} {
    if {[catch {driver_of $net} driver]} {
        return 0
    }
    return [expr {[string match AND4* [[$driver getMaster] getName]] &&
                  [lsort [input_nets $driver]] eq [lsort $high_bits]}]
}

# the one load of a gate's output in the issue cone
proc cone_load {gate issue_cone} {
    set net [[$gate findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] in $issue_cone} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        error "eco_a: [llength $loads] loads of [$net getName] in the issue cone, 1 expected"
    }
    return [lindex $loads 0]
}

# new term from spares
# The old gate keeps its other loads, such as the counter's zero test, so it stays in place and wired. The term
# gives way to ~(credits[3] & credits[2]) from a NOR2 and an inverter, the compare to the whole compare for 12,
# ~credits[7:4] & (~credits[3] | ~credits[2]), from one AO22 whose pairs both take the AND4's output.
proc wire_credit_term {compare x y} {
    set block [ord::get_db_block]
    lassign [dict get $compare low_bits] bit2_low bit3_low
    if {[dict get $compare shape] eq "term"} {
        set both_net [odb::dbNet_create $block eco_a_credits_both]
        set below_net [odb::dbNet_create $block eco_a_credits_below_12]
        wire_spare [free_spare nor2x2 $x $y] [list $bit2_low $bit3_low] $both_net
        wire_spare [free_spare invx4 $x $y] [list $both_net] $below_net
    } else {
        set high [dict get $compare high_term]
        set below_net [odb::dbNet_create $block eco_a_credits_below_12]
        wire_spare [free_spare ao22x2 $x $y] [list $high $bit3_low $high $bit2_low] $below_net
    }
    move_pin [dict get $compare term_load] $below_net
}
