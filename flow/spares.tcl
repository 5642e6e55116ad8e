source flow/common.tcl
open_stage 5_scan_stitch

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [dbu [$core xMax]]
set core_height [dbu [$core yMax]]

# group size
set group_width 0.0
foreach {master count} $spare_cells {
    set group_width [expr {$group_width + $count * [dbu [[$db findMaster $master] getWidth]]}]
}
set group_width [expr {$group_width / 2.0 + 0.5}]

set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]] [$inst getOrient]]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    }
}

proc blocked {x y} {
    global macros macro_halo group_width
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x > $x0 - $macro_halo - $group_width / 2.0 && $x < $x1 + $macro_halo + $group_width / 2.0 &&
            $y > $y0 - $macro_halo - 1.0 && $y < $y1 + $macro_halo + 1.0} {
            return 1
        }
    }
    return 0
}

# sites of groups: the pin edge of every macro column, a grid, then the points farthest from any group
# A column takes one group more than its pitch asks, so that the corners of the core beyond the outer
# columns stay within reach.
set sites {}
set columns [dict create]
foreach macro $macros {
    lassign $macro x0 y0 x1 y1 orient
    if {$orient eq "MY"} {
        set key [list [expr {$x1 + $macro_halo + $group_width / 2.0}] MY]
    } else {
        set key [list [expr {$x0 - $macro_halo - $group_width / 2.0}] R0]
    }
    dict lappend columns $key [list $y0 $y1]
}
dict for {key spans} $columns {
    set x [lindex $key 0]
    if {$x < 0 || $x > $core_width} {
        continue
    }
    set bottom [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 0}]]
    set top [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 1}]]
    set count [expr {int(ceil(($top - $bottom) / $spare_pitch)) + 1}]
    set step [expr {($top - $bottom) / $count}]
    for {set k 0} {$k < $count} {incr k} {
        lappend sites [list $x [expr {$bottom + ($k + 0.5) * $step}]]
    }
}
set edge_sites [llength $sites]

proc nearest {x y} {
    global sites
    set best 1e9
    foreach site $sites {
        lassign $site sx sy
        set distance [expr {hypot($x - $sx, $y - $sy)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}

for {set x [expr {$spare_grid / 2.0}]} {$x < $core_width} {set x [expr {$x + $spare_grid}]} {
    for {set y [expr {$spare_grid / 2.0}]} {$y < $core_height} {set y [expr {$y + $spare_grid}]} {
        if {![blocked $x $y] && [nearest $x $y] > $spare_grid / 2.0} {
            lappend sites [list $x $y]
        }
    }
}
set grid_sites [expr {[llength $sites] - $edge_sites}]

# Farthest points are added until every core point lies within the aim and the area share is met.
set group_area [expr {2.0 * ($group_width - 0.5) * $row_height}]
set step 1.0
set points {}
for {set x 0.0} {$x <= $core_width} {set x [expr {$x + $step}]} {
    for {set y 0.0} {$y <= $core_height} {set y [expr {$y + $step}]} {
        lappend points [list $x $y [nearest $x $y] [blocked $x $y]]
    }
}
set added 0
while 1 {
    set worst {0 0 0 0}
    set open {0 0 0 0}
    foreach point $points {
        if {[lindex $point 2] > [lindex $worst 2]} {
            set worst $point
        }
        if {[lindex $point 2] > [lindex $open 2] && ![lindex $point 3]} {
            set open $point
        }
    }
    set share [expr {[llength $sites] * $group_area / $cell_area}]
    if {[lindex $worst 2] <= $spare_reach && $share >= $spare_share * $spare_margin} {
        break
    }
    if {[lindex $worst 2] > $spare_reach} {
        lassign $worst wx wy
        set best 1e9
        foreach point $points {
            lassign $point x y distance closed
            set gap [expr {hypot($x - $wx, $y - $wy)}]
            if {!$closed && $gap < $best} {
                set best $gap
                set open $point
            }
        }
    }
    if {[lindex $open 2] < $step} {
        puts "spares: no free site brings the point ([lindex $worst 0], [lindex $worst 1]) nearer"
        break
    }
    lassign $open wx wy
    lappend sites [list $wx $wy]
    set points [lmap point $points {
        lassign $point x y distance closed
        list $x $y [expr {min($distance, hypot($x - $wx, $y - $wy))}] $closed
    }]
    incr added
}
set farthest [tcl::mathfunc::max {*}[lmap point $points {lindex $point 2}]]
puts [format "spares: %d groups (%d on macro edges, %d on the grid, %d filling in), farthest core point %.1f um" \
          [llength $sites] $edge_sites $grid_sites $added $farthest]

# fast groups
# A configuration may name register sets (fast_spare_groups, a pattern and a Vt each). Each set gets a group of its
# own at the centre of its registers, with the gates of spare_cells in that Vt, so that a late change behind those
# registers costs less delay. Without the setting every group keeps the masters of spare_cells.
set fast_sites [dict create]
if {[info exists fast_spare_groups]} {
    foreach {pattern vt} $fast_spare_groups {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {[regexp $pattern [$inst getName]]} {
                set box [$inst getBBox]
                lappend xs [expr {[dbu [$box xMin]] / 2.0 + [dbu [$box xMax]] / 2.0}]
                lappend ys [expr {[dbu [$box yMin]] / 2.0 + [dbu [$box yMax]] / 2.0}]
            }
        }
        if {[llength $xs] == 0} {
            error "spares: no instance matches $pattern"
        }
        set rx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set ry [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set gap [nearest $rx $ry]
        dict set fast_sites [llength $sites] $vt
        lappend sites [list $rx $ry]
        puts [format "spares: group %d of %s gates at the %d cells of %s (%.1f, %.1f), %.1f um from the nearest other" \
                  [expr {[llength $sites] - 1}] $vt [llength $xs] $pattern $rx $ry $gap]
    }
}

# groups
# Inputs are tied low and the gates kept from repair. The flops stay free for the tree builder.
set clock_net [[$block findBTerm core_clk] getNet]
set site_width [dbu [[lindex [$block getRows] 0] getSpacing]]
set spare_area 0.0
set index 0
foreach site $sites {
    lassign $site cx cy
    set x0 [expr {$site_width * round(($cx - $group_width / 2.0) / $site_width)}]
    set y0 [expr {$row_height * round($cy / $row_height)}]
    # Neighbouring inputs of a gate go to different tie cells, because M1 jumpers between pins of one net
    # left corner-spacing markers after routing.
    set tie_nets {}
    set cells {}
    foreach side {a b} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${index}_tie_$side"]
        set tie_net [odb::dbNet_create $block "spare_${index}_low_$side"]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
        lappend cells $tie
    }
    set x $x0
    set y $y0
    foreach {name count} $spare_cells {
        if {[dict exists $fast_sites $index]} {
            regsub {_R$} $name _[dict get $fast_sites $index] name
        }
        set master [$db findMaster $name]
        for {set k 0} {$k < $count} {incr k} {
            set kind [string tolower [lindex [split $name _] 0]]
            set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$k"]
            set input 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [lindex $tie_nets [expr {$input % 2}]]
                    incr input
                }
            }
            lappend cells $inst
            set spare_area [expr {$spare_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
        }
    }
    foreach inst $cells {
        set width [dbu [[$inst getMaster] getWidth]]
        if {$x + $width > $x0 + $group_width} {
            set x $x0
            set y [expr {$y + $row_height}]
        }
        $inst setLocation [um $x] [um $y]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    foreach tie_net $tie_nets {
        set_dont_touch [get_nets [$tie_net getName]]
    }
    incr index
}
connect_supplies
puts [format "spares: %.1f um2 of spare cells, %.2f%% of %.1f um2 of standard cells" \
          $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

save_stage 6_spares
