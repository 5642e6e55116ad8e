module wbh_probe_arb (
    input  logic        clk,
    input  logic        rst,
    input  logic        rst_early,
    input  logic        cfg_enable,
    input  logic [7:0]  credits,
    input  logic        pick_valid,
    input  logic [26:0] pick_addr,
    input  logic [1:0]  pick_way,
    output logic        pick_take,
    input  logic        free_valid,
    input  logic [5:0]  free_id,
    output logic        alloc_valid,
    output logic [5:0]  alloc_id,
    output logic [26:0] alloc_addr,
    input  logic        prb_ready,
    output logic        prb_valid,
    output logic [26:0] prb_addr,
    output logic [1:0]  prb_way,
    output logic [5:0]  prb_id,
    output logic        ev_probe
);

endmodule
