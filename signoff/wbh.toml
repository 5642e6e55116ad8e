include = "signoff/wbh.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/wbh.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbh_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wbh_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# scan ports carry no function in func mode; they keep the 40% budget that the shift mode gives
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through its domain's reset synchroniser"

[[mutants.keep]]
module = "wbh_scan_sched"
reason = "the slot-indexed write of queue_row becomes a part-select of port_row with a negative base in the netlist that Yosys writes, which the simulator reads as zero, so every row but slot 0's is lost; the module runs from its source until that write is decoded by slot"
