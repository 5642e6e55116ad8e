source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
set report_dir $::env(REPORT_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $flow_dir/final.def

# The technology LEF gives the vias no resistance. The kit's values (ohm) are set on the cut layers, with V8's for V9.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/final.spef
