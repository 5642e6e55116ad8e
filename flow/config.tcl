# layout settings of wbh, by stage

# run
set design wbh
set platform $::env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/wbh.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/wbh_func.sdc"}]

# libraries
# Setup is repaired at the slow corner and hold at both, so both are read into every stage.
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vts {R L SL}
set corners {slow SS fast FF}
set cell_lefs {}
set corner_libs {}
foreach vt $vts {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    set tag [string map {SL SLVT R RVT L LVT} $vt]
    foreach {corner process} $corners {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            dict lappend corner_libs $corner $platform/lib/NLDM/asap7sc7p5t_[format $family $tag $process]
        }
    }
}
set macro_cells {fakeram_256x64 fakeram7_64x256 fakeram7_128x64}
set macro_lefs [lmap cell $macro_cells {string cat $platform/lef/$cell.lef}]
set macro_libs [lmap cell $macro_cells {string cat $platform/lib/NLDM/$cell.lib}]
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
# SLVT cells are kept for timing repair, which may take them up to this share of the cells
set repair_only_cells {*_ASAP7_75t_SL}
set slvt_share_limit 0.28

# floorplan
set utilisation 0.62
set spare_share 0.02
set aspect 1.8
# core and die (um), fixed at RTL freeze from the outline that 62% gives on the frozen netlist
set frozen_outline {357.696 198.720}
set row_height 0.27
set width_grid 0.432
set height_grid 2.16
set macro_halo 1.0
set stack_gap 0.384
set lane_channel 20.0
set harvest_channel 26.0
set spare_gap 10.0
set port_band 20.0
set bank_pattern {^u_bank_([0-9]+)[./]u_ram$}
# the RTL names the data macros by their generate blocks
set data_pattern {^u_harvest_buf[./](?:u_data_([01])_([01])|g_pair\\?\[([01])\\?\][./]g_half\\?\[([01])\\?\][./]u_data)[./]u_ram$}
set check_pattern {^u_harvest_buf[./]u_check[./]u_ram$}
set state_pattern {^u_harvest_buf[./]u_state[./]u_ram$}
set mouth_depth 4.0

# pins, south edge west to east
set south_ports {
    llc_rsp_valid llc_rsp_id llc_rsp_dirty llc_rsp_data llc_rsp_ecc
    prb_valid prb_addr prb_way prb_id prb_done_valid prb_done_id prb_done_written prb_ready
    snp_valid snp_type snp_addr
    upd_valid upd_index upd_word
    wq_valid wq_addr wq_data wq_ecc wq_poison
    wq_credit_return
}
set west_ports {orn_valid orn_row orn_ready}
set north_west_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
                      ahb_hrdata ahb_hreadyout ahb_hresp fab_clk fab_rst_n}
set north_east_ports {core_rst_n scan_en scan_in scan_out}
set south_layers {M5 M7}
set north_layers {M5 M7}
set west_layers {M4 M6}
set north_pin_pitch 0.512
set west_pin_pitch 0.384

# power grid
set rail_width 0.018
set strap_width 1.6
set feed_width 0.544
set strap_pitch 20.0
set mesh_pitch 10.0
set mesh_width $strap_width
# gap (um) from a VDD strap of the M8 mesh to the VSS strap above it, and the first VDD strap's centre above the
# core's south edge
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
set mesh_offset [expr {$mesh_pitch / 4.0 - $mesh_width / 2.0}]
# M8 pitch and width from the core's south edge up to band_mesh_top (um)
set band_mesh_pitch $mesh_pitch
set band_mesh_width $mesh_width
set band_mesh_top $port_band
set feed_pitch 10.0
# gap (um) between a channel's outer M7 feed strap and the macro halo
set feed_halo_clearance 0.5
# a core strap ending this close (um) to a macro edge is taken as cut at that edge
set strap_cut_reach 3.0
set macro_strap_width 0.216
set macro_grid_halo $macro_halo
set macro_strap_pitch 4.0
# power (mW) each SRAM counts at, at least, in the placed drop estimate
set sram_floor_mw 3.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 20

# scan
set scan_chains 15
set scan_fab_chain 15
set enable_fanout 32
set gate_enable_fanout 4
set reset_sync_pattern {^u_(core|fab)_reset[./]}

# spares
set spare_pitch 28.0
set spare_grid 30.0
set spare_reach 24.0
set spare_margin 1.15
set spare_cells {
    NAND2x2_ASAP7_75t_R 2
    NOR2x2_ASAP7_75t_R 2
    AOI22x1_ASAP7_75t_R 2
    OAI22x1_ASAP7_75t_R 2
    AO22x2_ASAP7_75t_R 2
    INVx4_ASAP7_75t_R 2
    BUFx4_ASAP7_75t_R 2
    SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R

# placement
set place_density 0.70
set setup_margin 0.0

# global route
# Capacity is cut most on the low layers, which the pins and the rails crowd, and least on M6 and M7.
set route_adjustments {M1 0.5 M2 0.45 M3 0.3 M4 0.25 M5 0.2 M6 0.15 M7 0.15}

# detailed route and fill
set filler_cells [concat {*}[lmap vt $vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# clock tree
# The SRAMs must be clocked at least these offsets (ps) before the registers within the radius (um) of their clock
# pin, at the slow and the fast corner. The tree is asked for the lead (ps) at the slow corner, and the fast corner
# then gets about 0.55 of it, which leaves the fast offset about 15 ps of margin for repair and routing.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_skew 30
set sram_offsets {slow 80 fast 40}
set sram_neighbour_radius 30.0
set sram_clock_lead 120
set port_spread_share 0.05

# repair
# percent of each slew and capacitance limit held back at placement
set drv_slew_margin 15
set drv_cap_margin 10
set hold_margin 5
# hold uncertainty at the SRAM clock pins while hold is repaired, 15 ps over the clock's 8 ps
set sram_hold_uncertainty 23
