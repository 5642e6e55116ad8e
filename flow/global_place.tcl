source flow/common.tcl
open_stage 3_scan_swap

global_placement -timing_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_design_area

save_stage 4_global_place
