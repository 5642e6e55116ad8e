source flow/common.tcl
open_stage 9_global_route 1

set block [ord::get_db_block]
set reports $flow_dir/reports

file delete -force $reports/route_drc.rpt $reports/route_drc_1.rpt $reports/route_drc_2.rpt
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

proc route_violations {report} {
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach {match nets x0 y0 x1 y1} [regexp -all -inline \
        {violation type[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $text] {
        set names {}
        foreach {net name} [regexp -all -inline {net:(\S+)} $nets] {
            lappend names $name
        }
        lappend found [list $names [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    if {[llength $found] != [regexp -all -line {^\s*violation type} $text]} {
        error "route: unparsed violation in $report"
    }
    return $found
}

# last violations
# A violation left inside a cell on one of its own nets is a pin that the router cannot reach cleanly from where
# it stands, so the cell is mirrored about its vertical axis, which keeps it legal in its row, and only its nets
# are routed again. Two rounds at most, each written to its own report.
set violations [route_violations $reports/route_drc.rpt]
set mirror {R0 MY MY R0 MX R180 R180 MX}
set round 0
while {[llength $violations] > 0 && $round < 2} {
    incr round
    set cells {}
    foreach violation $violations {
        lassign $violation names x y
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach iterm [$net getITerms] {
                set box [[$iterm getInst] getBBox]
                if {[$box xMin] <= [um $x] && [um $x] <= [$box xMax] && [$box yMin] <= [um $y] && [um $y] <= [$box yMax]} {
                    lappend cells [$iterm getInst]
                }
            }
        }
    }
    set cells [lsort -unique $cells]
    puts "route round $round: [llength $violations] violations, mirroring [llength $cells] cells"
    if {[llength $cells] == 0} {
        break
    }
    global_route -start_incremental
    set touched {}
    foreach inst $cells {
        set location [$inst getLocation]
        $inst setOrient [dict get $mirror [$inst getOrient]]
        $inst setLocation {*}$location
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1
    set violations [route_violations $reports/route_drc_$round.rpt]
}
set violations [llength $violations]

# violations and unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set summary [open $reports/detailed_route_summary.rpt w]
puts $summary "router_violations $violations"
puts $summary "repair_rounds $round"
puts $summary "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
close $summary
puts "route: $violations violations, [llength $unrouted] unrouted nets"

# A layout with router violations or open nets goes no further.
if {$violations > 0 || [llength $unrouted] > 0} {
    write_db $flow_dir/10_detailed_route_failed.odb
    error "route: $violations violations and [llength $unrouted] unrouted nets, see $reports/route_drc*.rpt"
}

save_stage 10_detailed_route
