# times in ps, loads in fF

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# scan_en is high while the chains shift: scan flops take their scan input and the lane clock gates stay open
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so the macros take 10% instead of 5%
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# core_clk ports, 4 ns of 10 on every one
set core [at_mean_arrival core_clk]
set core_inputs [get_ports [concat {llc_* prb_ready snp_* upd_* wq_credit_return orn_valid orn_row* scan_en} $core_scan_in]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {prb_valid prb_addr* prb_way* prb_id* prb_done_* wq_valid wq_addr* wq_data* wq_ecc* wq_poison orn_ready} $core_scan_out]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# fab_clk ports: the AHB-Lite subordinate and scan chain 15
set fabric [at_mean_arrival fab_clk]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[15]}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[15]}]
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# resets

# core_rst_n stays asynchronous at the pin in this mode and reaches only its reset synchroniser: one shift period bounds it
set_max_delay 10000 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchroniser takes core_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n, as core_rst_n
set_max_delay 10000 -ignore_clock_latency -from [get_ports fab_rst_n]
# the synchroniser takes fab_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports fab_rst_n]

# crossings between core_clk and fab_clk

# no chain crosses between the clocks. The functional crossings keep the bound of one period that the request and
# acknowledge scheme needs, here one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the tester clocks are taken as asynchronous, so a hold check between them has no edge to refer to
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fabric to core, as core to fabric
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
