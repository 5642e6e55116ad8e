source flow/eco_common.tcl
open_stage final 1

set block [ord::get_db_block]

# credit register bits
set credit_bits [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_harvest_buf\.credit_count\\?\[([0-7])\\?\]} [$inst getName] -> bit]} {
        dict set credit_bits $bit [[$inst findITerm QN] getNet]
    }
}
if {[dict size $credit_bits] != 8} {
    error "eco_a: [dict size $credit_bits] credit register bits found, 8 expected"
}

# the compare in the issue cone
# The compare credits >= 4 holds the term ~credits[3] & ~credits[2] inside the cone of the probe valid register,
# from the inverted register outputs. For 12 that term becomes ~(credits[3] & credits[2]), and the rest of the
# compare, ~credits[7:4], stays as it is.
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
set term_gates {}
foreach inst $issue_cone {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    if {[lsort $inputs] eq [lsort $low_bits]} {
        lappend term_gates $inst
    }
}
if {[llength $term_gates] != 1 || ![string match AND2* [[[lindex $term_gates 0] getMaster] getName]]} {
    error "eco_a: the term of credits\[3:2\] is not one AND2 in the issue cone: [lmap gate $term_gates {$gate getName}]"
}
set term_net [[[lindex $term_gates 0] findITerm Y] getNet]
set term_loads {}
foreach iterm [$term_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] in $issue_cone} {
        lappend term_loads $iterm
    }
}
if {[llength $term_loads] != 1} {
    error "eco_a: [llength $term_loads] loads of [$term_net getName] in the issue cone, 1 expected"
}
set term_load [lindex $term_loads 0]
set load_inst [$term_load getInst]
puts "eco_a: term [$term_net getName] of [[lindex $term_gates 0] getName] into [$load_inst getName]/[[$term_load getMTerm] getName]"

# new term from spares
# The old term keeps its other loads, so its gate stays in place and wired.
lassign [centre $load_inst] x y
global_route -start_incremental

set both_net [odb::dbNet_create $block eco_a_credits_both]
set below_net [odb::dbNet_create $block eco_a_credits_below_12]
wire_spare [free_spare nor2x2 $x $y] $low_bits $both_net
wire_spare [free_spare invx4 $x $y] [list $both_net] $below_net
move_pin $term_load $below_net

finish_revision [get_pins [$load_inst getName]/Y]
