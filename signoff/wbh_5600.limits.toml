# limits of the specification for wbh at the DDR5-5600 grade (core clock 1.4 GHz)

kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 instances at 32 lanes
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7143
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port budgets: the neighbours' clock-to-output, wire and skew do not shrink with the period

[[timing.port]]
name = ["llc_*", "prb_*", "snp_*", "upd_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["wq_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["orn_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, in cycles as at 1.2 GHz

[[goal]]
figure = "row_scan_ratio"
value = "bench_row_scan_cycles * bench_scan_lanes / 32"
max = 1.0

[[goal]]
figure = "bench_harvest_cycles_per_line"
max = 1.0

[[goal]]
figure = "bench_max_notify_to_probe_cycles"
max = 10

# the outline of release 1.0, so that the grade takes the same place in the chip

[[goal]]
figure = "die_area_um2"
max = 71081.4
