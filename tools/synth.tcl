set out $::env(SYNTH_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, Vt mix
set lib_dir $platform/lib/NLDM
set flavours {RVT LVT}
set cell_libs {}
foreach vt $flavours {
    lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    lappend cell_libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend cell_libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set macro_libs [lmap macro $macros { string cat $lib_dir/$macro.lib }]
read_liberty {*}$cell_libs {*}$macro_libs

# the equivalence check reads the same libraries
set listing [open $out/libraries.txt w]
puts $listing [join [concat $cell_libs $macro_libs] \n]
close $listing

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Flops without a scan twin (DFFHQx4 and DFFLQx4 have Q, every SDF cell only QN; DFFASRHQN has none) stay out,
# because the layout swaps every flop for a scan flop. Scan flops and latches come in only by that swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n fab_rst_n}

# design
set include_args {}
foreach dir $::env(SYNTH_INC) {
    lappend include_args -I $dir
}
set define_args {}
foreach define $::env(SYNTH_DEFINES) {
    lappend define_args -D $define
}
read_slang -top wbh -G LANES=$::env(LANES) {*}$include_args {*}$define_args {*}$::env(SYNTH_RTL)
link_design wbh

# the lane clock gates are instantiated and must stay, also where an enable is constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_netlist $out/wbh.v

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt

set count [dict create macro 0 register 0 buffer 0 tie 0 clock_gate 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $macros} {
        dict incr count macro
        continue
    }
    switch -regexp -- $master {
        {^(DFF|SDF)} { dict incr count register }
        {^(BUF|INV)} { dict incr count buffer }
        {^TIE} { dict incr count tie }
        {^ICG} { dict incr count clock_gate }
    }
    switch -glob -- $master {
        *_75t_R { dict incr count RVT }
        *_75t_L { dict incr count LVT }
        *_75t_SL { dict incr count SLVT }
    }
}
set standard [expr {[dict get $count RVT] + [dict get $count LVT] + [dict get $count SLVT]}]
set report [open $out/counts.txt w]
puts $report "lanes $::env(LANES)"
puts $report "standard_cells $standard"
dict for {name value} $count {
    puts $report "$name $value"
}
foreach vt {RVT LVT SLVT} {
    puts $report [format "share_%s %.1f%%" $vt [expr {100.0 * [dict get $count $vt] / max($standard, 1)}]]
}
close $report
