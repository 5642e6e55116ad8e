source flow/config.tcl

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs cell_libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty $lib
    }
}

proc set_layout_rules {} {
    global platform dont_use signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

proc open_stage {previous} {
    global flow_dir func_sdc threads
    set_thread_count $threads
    read_libraries
    read_db $flow_dir/$previous.odb
    read_sdc $func_sdc
    set_layout_rules
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc save_stage {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    write_def $flow_dir/$name.def
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}
