source flow/common.tcl

set mode $::env(VIEW_MODE)
set views $::env(VIEWS_DIR)
file mkdir $views/work
set_thread_count $threads

read_libraries
read_db $flow_dir/final.odb
set_layout_rules
foreach corner {slow fast} {
    read_spef -corner $corner $views/wbh_$corner.spef
}

# The port delays count from the registers' mean clock arrival, so the mode's constraints are read on the built
# tree and written out with the reference pins that they resolve to.
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/wbh_shift.sdc"}]
set mode_sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc -digits 4 $views/work/wbh_$mode.sdc

# The port drivers are written with the slow library's name, which a top that reads another corner does not
# have, so the library is left to the reader.
set source [open $views/work/wbh_$mode.sdc]
set sdc [open $views/wbh_$mode.sdc w]
foreach line [split [string trimright [read $source] \n] \n] {
    if {[string match set_driving_cell* $line]} {
        regsub { -library \S+} $line "" line
    }
    puts $sdc $line
}
close $source
close $sdc

if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/wbh.lef
    write_verilog $views/wbh.v
}
