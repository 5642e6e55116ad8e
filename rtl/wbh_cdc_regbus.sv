module wbh_cdc_regbus (
    input  logic        fab_clk,
    input  logic        fab_rst,
    output logic        fab_ready,
    input  logic        fab_start,
    input  logic        fab_write,
    input  logic [3:0]  fab_addr,
    input  logic [31:0] fab_wdata,
    output logic        fab_done,
    output logic [31:0] fab_rdata,
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        core_valid,
    output logic        core_write,
    output logic [3:0]  core_addr,
    output logic [31:0] core_wdata,
    input  logic [31:0] core_rdata
);

endmodule
