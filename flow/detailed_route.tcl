source flow/common.tcl
open_stage 9_global_route 1

set block [ord::get_db_block]
set reports $flow_dir/reports

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# violations and unrouted nets
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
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
puts $summary "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
close $summary
puts "route: $violations violations, [llength $unrouted] unrouted nets"

# A layout with router violations or open nets goes no further.
if {$violations > 0 || [llength $unrouted] > 0} {
    write_db $flow_dir/10_detailed_route_failed.odb
    error "route: $violations violations and [llength $unrouted] unrouted nets, see $reports/route_drc.rpt"
}

save_stage 10_detailed_route
