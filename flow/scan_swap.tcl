source flow/common.tcl
open_stage 2_pdn

set db [ord::get_db]
set block [ord::get_db_block]

# flops to scan flops
# No scan flop has an asynchronous reset or a Q output, so chains run through QN and invert.
# A master swap needs equal pins, hence each flop is made anew under its own name.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
        if {[string match DFF* $master]} {
            lappend kept $name
        }
        continue
    }
    if {[regexp $reset_sync_pattern $name]} {
        lappend kept $name
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}
connect_supplies
puts "scan swap: $swapped flops swapped, [llength $kept] kept: [lrange $kept 0 9]"

# lane clock gates
set gates 0
set gated 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL" && [$net getName] eq "scan_en"} {
            incr gated
        }
    }
}
puts "scan swap: $gated of $gates clock gates take scan_en"
if {$gated != $gates} {
    error "scan swap: a clock gate has its test enable elsewhere than on scan_en"
}

save_stage 3_scan_swap
