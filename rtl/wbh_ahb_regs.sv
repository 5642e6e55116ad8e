module wbh_ahb_regs #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        ahb_hsel,
    input  logic [11:2] ahb_haddr,
    input  logic [1:1]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    input  logic        bus_ready,
    output logic        bus_start,
    output logic        bus_write,
    output logic [3:0]  bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata
);

endmodule
