source flow/config.tcl

# One corner a session, because with both loaded the fast view takes the slow clock-to-output and hides hold
# misses at the top.
set corner $::env(VIEW_CORNER)
set views $flow_dir/views
file mkdir $views
set_thread_count $threads

define_corners $corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
}
read_db $flow_dir/final.odb
read_spef $flow_dir/final.spef

# The views leave out the SDC's port drivers, which would be counted into every arc; the top drives the pins.
set source [open $func_sdc]
set sdc [open $views/wbh_func_view.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $views/wbh_func_view.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name wbh_$corner $views/wbh_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/wbh.lef
    write_verilog $views/wbh.v
    write_sdc $views/wbh_func.sdc
    file copy -force $flow_dir/final.spef $views/wbh.spef
}
