# the DDR5-5600 grade: wbh with core_clk at 1.4 GHz, in build folders of its own
include = ["signoff/wbh_5600.limits.toml", "signoff/wbh_5600.power.toml"]
design = "$design"
patience = 3

[vars]
design = "design_5600.json"
synth = "build/g5600/synth"
flow = "build/g5600/flow"
stage = "final"

[files]
synth = "$synth/wbh.v"
def = "$flow/$stage.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wbh_5600_func.sdc"]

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
input_ns = [0.0, 0.286]
output_ns = [0.0, 0.286]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_regbus.request", "u_cdc_regbus.acknowledge"]
reason = "four-phase request and acknowledge of the register crossing, each taken through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_regbus.held_addr", "u_cdc_regbus.held_wdata", "u_cdc_regbus.held_write"]
reason = "loaded on fab_clk with the request's rise and held until the acknowledge returns; the core side reads them only while its synchronised request is high and its acknowledge still low"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.reg_rdata"]
reason = "loaded on core_clk with the acknowledge's rise and held while it is high; the fabric side takes it only once its synchronised acknowledge is high"

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "every access is answered OKAY, as the register map states"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]",
         "ahb_hwdata[1*]", "ahb_hwdata[2*]", "ahb_hwdata[3*]", "ahb_hwdata[4]", "ahb_hwdata[5]",
         "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]"]
reason = "registers are 32-bit and word aligned, sequential and non-sequential transfers are served alike, and every writable field is bit 0"

[[mutants.keep]]
module = "wbh_scan_sched"
reason = "tool: version 1.6d writes the slot-indexed write of queue_row as 'assign _00476_ = _44746_[$signed(_00465_) +: 320];', where _44746_ is u_scan_sched.port_row (20 bits) and _00465_ is -20*port_slot on 34 bits. Verilator reads that part-select as port_row shifted down by the low five bits of the base, never up to the slot, so the slot's bits read zero and the rows of slots 1 to 15 are lost, and with the module in the draw 10 of the 12 bench runs fail with no mutant on. tests/check_mutants_slot_write.sh shows the same line on a 16-slot case (15 of 16 rows lost), and the own mutants of the scheduler stand in (make sched-mutants)."
