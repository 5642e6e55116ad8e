source flow/common.tcl

# One corner a session, because with both loaded the fast view takes the slow clock-to-output and hides hold
# misses at the top.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views/work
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
set_layout_rules

# parasitics
# The kit's extraction rules hold one process corner, so both corners get the same wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/wbh_$corner.spef
read_spef -corner $corner $views/wbh_$corner.spef

# The timing model leaves out the SDC's port drivers, which would be counted into every arc. The top drives the
# pins itself.
set source [open $func_sdc]
set sdc_path $views/work/wbh_func_${corner}_model.sdc
set sdc [open $sdc_path w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc $line
    }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name wbh_$corner $views/wbh_$corner.lib
