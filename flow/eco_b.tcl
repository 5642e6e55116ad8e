source flow/eco_common.tcl
open_stage final 1

set block [ord::get_db_block]

# snoop port register
proc snoop_register {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_race_tracker\\.${pattern}" [$inst getName]]} {
            return [[$inst findITerm QN] getNet]
        }
    }
    error "eco_b: no register u_race_tracker.$pattern"
}
set valid_low [snoop_register {snoop_valid\$}]
set type0_low [snoop_register {snoop_type\\?\[0\\?\]}]
set type1_low [snoop_register {snoop_type\\?\[1\\?\]}]

# squash-enable decode
# The decode of type 2 alone is one OR3 of ~snoop_valid, ~snoop_type[1] and snoop_type[0], which gives the inverted
# squash enable. Types 1 and 2 are the two whose bits differ, so its two type inputs become
# snoop_type[1] & snoop_type[0] and ~snoop_type[1] & ~snoop_type[0], and ~snoop_valid stays on its pin.
set decode {}
foreach iterm [$valid_low getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm Y] ne "NULL"} {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                lappend inputs [$pin getNet]
            }
        }
        if {$type1_low in $inputs} {
            lappend decode $inst
        }
    }
}
if {[llength $decode] != 1 || ![string match OR3* [[[lindex $decode 0] getMaster] getName]]} {
    error "eco_b: the squash-enable decode is not one OR3 of the snoop register: [lmap gate $decode {$gate getName}]"
}
set decode [lindex $decode 0]
set type0_pin ""
set type1_pin ""
foreach pin [$decode getITerms] {
    if {![$pin isInputSignal]} {
        continue
    }
    set net [$pin getNet]
    if {$net eq $type1_low} {
        set type1_pin $pin
    } elseif {$net ne $valid_low} {
        set type0_pin $pin
    }
}
set type0_driver ""
foreach pin [[$type0_pin getNet] getITerms] {
    if {[$pin isOutputSignal]} {
        set type0_driver [$pin getInst]
    }
}
if {$type0_driver eq "" || ![string match INV* [[$type0_driver getMaster] getName]] ||
    [[[$type0_driver findITerm A] getNet] getName] ne [$type0_low getName]} {
    error "eco_b: the decode's third input is not snoop_type\[0\] through one inverter"
}
puts "eco_b: decode [$decode getName], snoop_type\[0\] from [$type0_driver getName]"

# type terms from spares
# snoop_type[0] is inverted again in the spare group, because the decode's own INVx1 missed setup at SS by
# 15.8 ps when it drove the wire there. It is left in place with no load.
lassign [centre $decode] x y
global_route -start_incremental

set type0_high [odb::dbNet_create $block eco_b_snoop_type_bit_0]
set type1_high [odb::dbNet_create $block eco_b_snoop_type_bit_1]
set both_high [odb::dbNet_create $block eco_b_snoop_type_3]
set both_low [odb::dbNet_create $block eco_b_snoop_type_0]
wire_spare [free_spare invx4 $x $y] [list $type0_low] $type0_high
wire_spare [free_spare invx4 $x $y] [list $type1_low] $type1_high
wire_spare [free_spare nor2x2 $x $y] [list $type0_low $type1_low] $both_high
wire_spare [free_spare nor2x2 $x $y] [list $type0_high $type1_high] $both_low
move_pin $type0_pin $both_high
move_pin $type1_pin $both_low

finish_revision [get_pins [$decode getName]/Y]
