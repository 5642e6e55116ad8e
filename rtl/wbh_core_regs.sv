module wbh_core_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [3:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        cfg_enable,
    input  logic        ev_row,
    input  logic        ev_probe,
    input  logic        ev_line,
    input  logic        ev_squash,
    input  logic        ev_drop,
    input  logic [3:0]  ev_ecc_corrected,
    input  logic [3:0]  ev_ecc_uncorrectable,
    input  logic [7:0]  st_credits,
    input  logic [4:0]  st_rows,
    input  logic [6:0]  st_entries,
    input  logic        st_walk_done
);

endmodule
