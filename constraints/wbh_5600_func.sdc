# times in ps, loads in fF
# the DDR5-5600 grade: core_clk at 1.4 GHz; the port budgets stay in picoseconds as the specification gives them

create_clock -name core_clk -period 714.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 25 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# scan_en is low in functional mode: scan flops take their data input and the lane clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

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

# core_clk ports
set core [at_mean_arrival core_clk]

# ring stop
set ring_inputs [get_ports {llc_* prb_ready snp_* upd_*}]
set_input_delay {*}$core -max 330 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set ring_outputs [get_ports {prb_valid prb_addr* prb_way* prb_id* prb_done_*}]
set_output_delay {*}$core -max 330 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# write queue
set_input_delay {*}$core -max 375 [get_ports wq_credit_return]
set_input_delay {*}$core -min 0 [get_ports wq_credit_return]
set queue_outputs [get_ports {wq_valid wq_addr* wq_data* wq_ecc* wq_poison}]
set_output_delay {*}$core -max 375 $queue_outputs
set_output_delay {*}$core -min 0 $queue_outputs

# open-row notifications
set_input_delay {*}$core -max 415 [get_ports {orn_valid orn_row*}]
set_input_delay {*}$core -min 0 [get_ports {orn_valid orn_row*}]
set_output_delay {*}$core -max 415 [get_ports orn_ready]
set_output_delay {*}$core -min 0 [get_ports orn_ready]

# scan chains 0 to 14 carry no data in this mode and take the shift mode's share of the period (4 of 10)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 286 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 286 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# fab_clk ports
set fabric [at_mean_arrival fab_clk]

# AHB-Lite subordinate
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain 15, as chains 0 to 14
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# resets

# core_rst_n is asynchronous at the pin and reaches only the core reset synchroniser: its delay is bounded to one core_clk period
set_max_delay 714.3 -ignore_clock_latency -from [get_ports core_rst_n]
# the synchroniser takes core_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n is asynchronous at the pin and reaches only the fabric reset synchroniser: its delay is bounded to one fab_clk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports fab_rst_n]
# the synchroniser takes fab_rst_n at any time, so it has no hold check
set_false_path -hold -from [get_ports fab_rst_n]

# crossings between core_clk and fab_clk

# core to fabric: request, acknowledge and data held while the request is up. The data must settle within one
# core_clk period, well before the two-flop synchroniser shows the request on the fabric side.
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# the clocks are asynchronous, so a hold check between them has no edge to refer to
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# fabric to core: bounded like the other direction, since the data are held until the acknowledge returns
set_max_delay 714.3 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
