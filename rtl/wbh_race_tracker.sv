module wbh_race_tracker (
    input  logic            clk,
    input  logic            rst,
    input  logic            alloc_valid,
    input  logic [5:0]      alloc_id,
    input  logic [26:0]     alloc_addr,
    output logic            free_valid,
    output logic [5:0]      free_id,
    input  logic            end_rsp_valid,
    input  logic [5:0]      end_rsp_id,
    input  logic            end_out_valid,
    input  logic [5:0]      end_out_id,
    input  logic [63:0]     done_pending,
    input  logic            release_valid,
    input  logic            snp_valid,
    input  logic [1:0]      snp_type,
    input  logic [26:0]     snp_addr,
    output logic [63:0]     entry_live,
    output logic [63:0]     entry_squash,
    output logic [1727:0]   entry_addr,
    output logic [63:0]     snoop_hit,
    output logic            ev_squash,
    output logic [6:0]      st_entries
);

endmodule
