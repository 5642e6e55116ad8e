# inverted output net of a snoop port register
proc snoop_register {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^u_race_tracker\\.${pattern}" [$inst getName]]} {
            return [[$inst findITerm QN] getNet]
        }
    }
    error "eco: no register u_race_tracker.$pattern"
}

proc squash_registers {} {
    set registers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^u_race_tracker\.squash\\?\[[0-9]+\\?\]} [$inst getName]]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] != 64} {
        error "eco: [llength $registers] squash registers found, 64 expected"
    }
    return $registers
}

# squash-enable decode
# The decode of type 2 alone is one OR3 of ~snoop_valid, ~snoop_type[1] and snoop_type[0], which gives the inverted
# squash enable. The result holds the decode and the pins and nets around it.
proc squash_decode {} {
    set valid_low [snoop_register {snoop_valid\$}]
    set type0_low [snoop_register {snoop_type\\?\[0\\?\]}]
    set type1_low [snoop_register {snoop_type\\?\[1\\?\]}]

    set found {}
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
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1 || ![string match OR3* [[[lindex $found 0] getMaster] getName]]} {
        error "eco: the squash-enable decode is not one OR3 of the snoop register: [lmap gate $found {$gate getName}]"
    }
    set decode [lindex $found 0]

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
    set type0_driver [driver_of [$type0_pin getNet]]
    if {![string match INV* [[$type0_driver getMaster] getName]] ||
        [[[$type0_driver findITerm A] getNet] getName] ne [$type0_low getName]} {
        error "eco: the decode's third input is not snoop_type\[0\] through one inverter"
    }
    return [dict create decode $decode valid_low $valid_low type0_low $type0_low type1_low $type1_low \
                type0_pin $type0_pin type1_pin $type1_pin type0_driver $type0_driver]
}

# read-for-ownership squashes too
# Types 1 and 2 are the two whose bits differ, so the decode's type pins take snoop_type[1] & snoop_type[0] and
# ~snoop_type[1] & ~snoop_type[0], and ~snoop_valid stays on its pin. The second term is an AO22 with one input
# pair left on its tie net, which loads the register outputs less than an INVx4 and NOR2 pair and saves a level.
proc wire_squash_types {snoop x y} {
    set block [ord::get_db_block]
    set type0_low [dict get $snoop type0_low]
    set type1_low [dict get $snoop type1_low]
    set both_high [odb::dbNet_create $block eco_b_snoop_type_3]
    set both_low [odb::dbNet_create $block eco_b_snoop_type_0]
    wire_spare [free_spare nor2x2 $x $y] [list $type0_low $type1_low] $both_high
    wire_spare [free_spare ao22x2 $x $y] [list $type0_low $type1_low "" ""] $both_low
    move_pin [dict get $snoop type0_pin] $both_high
    move_pin [dict get $snoop type1_pin] $both_low
}
