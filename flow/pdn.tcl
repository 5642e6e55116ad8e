source flow/common.tcl
open_stage 1_floorplan

# taps
# Endcaps are taps too, so the short rows of the lane channels get a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M9 straps of 1.6 um at 20 um for each net carry the feed points. M7 and M8 straps at 10 um put a via stack
# within 5 um of every rail point and an M8 crossing within 5 um of every stack, because at 20 um the drop sat
# in the rails and the M7 runs between stacks, not in the M9 mesh (runs/ir_1.rst).
# Rails climb to vertical M7 straps rather than M8, because a horizontal M8 strap of one net shadows the rails
# of the other net along their whole length.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M7 feed straps
# The straps are placed from the macro edges, not at one pitch, because a strap that reaches into a halo is cut
# along the whole macro and leaves the channel beside it without that net (3.09% on VSS in the harvest channel
# of s23, runs/route_7.rst). Each channel between macro columns gets straps at even steps of at most half the feed
# pitch, the outer ones just clear of the halos. Over a macro column they serve only the rows above and below
# it, and stand half a step in from its edges.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [um $macro_halo]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend columns [list [expr {max([$core xMin], [$box xMin] - $halo)}] \
                             [expr {min([$core xMax], [$box xMax] + $halo)}]]
    }
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
        lappend merged $column
    }
}
set spans {}
set edge [$core xMin]
foreach column $merged {
    lassign $column x0 x1
    if {$x0 > $edge} {
        lappend spans [list channel $edge $x0]
    }
    lappend spans [list column $x0 $x1]
    set edge $x1
}
if {$edge < [$core xMax]} {
    lappend spans [list channel $edge [$core xMax]]
}

set step [um [expr {$feed_pitch / 2.0}]]
set width [um $feed_width]
set clearance [um $feed_halo_clearance]
set grid_step [um 0.004]
# strap centres
set feeds {}
foreach span $spans {
    lassign $span kind x0 x1
    if {$kind eq "channel"} {
        set first [expr {$x0 + $clearance + $width / 2.0}]
        set last [expr {$x1 - $clearance - $width / 2.0}]
        if {$last < $first} {
            continue
        }
        set count [expr {max(2, int(ceil(double($last - $first) / $step)) + 1)}]
        set gap [expr {double($last - $first) / ($count - 1)}]
    } else {
        set count [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
        set gap [expr {double($x1 - $x0) / $count}]
        set first [expr {$x0 + $gap / 2.0}]
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend feeds [expr {int(round(($first + $index * $gap) / $grid_step)) * $grid_step}]
    }
}
set core_width [dbu [expr {[$core xMax] - [$core xMin]}]]
set nets {VDD VSS}
set index 0
foreach x $feeds {
    add_pdn_stripe -grid core -layer M7 -width $feed_width -pitch $core_width -number_of_straps 1 \
        -offset [dbu [expr {$x - [$core xMin]}]] -nets [lindex $nets [expr {$index % 2}]]
    incr index
}
puts "pdn: [llength $feeds] M7 feed straps in [llength $spans] spans"

# M8 mesh
# The mesh may be finer over the port band, where its straps start inside the core. The regular straps then
# follow in their own phase, at least 2.5 um clear, because the grid generator dropped, without a message, an M8
# strap that stood 2.0 um from one of the other set.
set offset $mesh_offset
if {$band_mesh_pitch < $mesh_pitch} {
    set band_offset [expr {max($band_mesh_pitch / 4.0 - $band_mesh_width / 2.0, $band_mesh_width / 2.0)}]
    set band_pairs [expr {int(floor(($band_mesh_top - $band_offset) / $band_mesh_pitch - 0.5)) + 1}]
    add_pdn_stripe -grid core -layer M8 -width $band_mesh_width \
        -spacing [expr {$band_mesh_pitch / 2.0 - $band_mesh_width}] -pitch $band_mesh_pitch -offset $band_offset \
        -number_of_straps $band_pairs
    set band_top [expr {$band_offset + ($band_pairs - 0.5) * $band_mesh_pitch + $band_mesh_width / 2.0}]
    set clear [expr {$band_top + 2.5 + $mesh_width / 2.0}]
    set offset [expr {$mesh_offset + $mesh_pitch * ceil(($clear - $mesh_offset) / $mesh_pitch)}]
    puts "pdn: $band_pairs pairs of M8 straps at $band_mesh_pitch um over the port band"
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $offset

add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
    -pitch $strap_pitch -offset [expr {$strap_pitch / 4.0 - $strap_width / 2.0}]
add_pdn_connect -grid core -layers {M1 M2}
# V6 and V8 cuts of a plain array break the spacing rules of the kit, hence the pitches.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo $macro_grid_halo -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
# Four rows of cuts keep the M6 landing of each stack within the layer's 0.64 um width limit.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows 4

pdngen

# rows at the cut ends of the M7 straps
# The core straps stop about 1.5 um short of a macro's top and bottom edges, so the rails of the rows in between
# meet no via stack along the macro and carry their cells' current in from its sides (3.18% on the placed s19
# trial, runs/ir_2.rst). Global placement keeps those rows, and one more, clear. The blockages are soft, because
# the taps stand in them, so the detailed placer may still put a cell there.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set reach [um $strap_cut_reach]
set halo [um $macro_halo]
set core [$block getCoreArea]
set blockages 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set above [dict create VDD [expr {[$box yMax] + $reach}] VSS [expr {[$box yMax] + $reach}]]
    set below [dict create VDD [expr {[$box yMin] - $reach}] VSS [expr {[$box yMin] - $reach}]]
    foreach strap $straps {
        lassign $strap net x0 y0 x1 y1
        if {$x1 < [$box xMin] || $x0 > [$box xMax]} {
            continue
        }
        if {$y0 >= [$box yMax] && $y0 < [dict get $above $net]} {
            dict set above $net $y0
        }
        if {$y1 <= [$box yMin] && $y1 > [dict get $below $net]} {
            dict set below $net $y1
        }
    }
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set top [tcl::mathfunc::max {*}[dict values $above]]
    set bottom [tcl::mathfunc::min {*}[dict values $below]]
    if {$top < [$box yMax] + $reach} {
        [odb::dbBlockage_create $block $x0 [$box yMax] $x1 [expr {$top + $row_height}]] setSoft
        incr blockages
    }
    if {$bottom > [$box yMin] - $reach} {
        [odb::dbBlockage_create $block $x0 [expr {$bottom - $row_height}] $x1 [$box yMin]] setSoft
        incr blockages
    }
}
puts "pdn: $blockages placement blockages at the cut ends of the M7 straps"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $flow_dir/reports/pdn_$net.rpt
}

save_stage 2_pdn
