module wbh_update_in (
    input  logic          clk,
    input  logic          rst,
    input  logic [3:0]    upd_valid,
    input  logic [43:0]   upd_index,
    input  logic [255:0]  upd_word,
    input  logic          clear_valid,
    input  logic [7:0]    clear_address,
    output logic [31:0]   bank_write,
    output logic [31:0]   bank_address,
    output logic [255:0]  bank_data
);

    logic [3:0]   port_valid;
    logic [43:0]  port_index;
    logic [255:0] port_word;

    // slice port registers
    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= '0;
        end else begin
            port_valid <= upd_valid;
        end
    end

    always_ff @(posedge clk) begin
        port_index <= upd_index;
        port_word <= upd_word;
    end

    // repeater stage, one write enable per bank and one word per slice
    // the clearing walk writes zero to every bank and drops updates that meet it
    for (genvar bank = 0; bank < 32; bank++) begin : g_bank
        localparam int SLICE = bank % 4;

        always_ff @(posedge clk) begin
            if (rst) begin
                bank_write[bank] <= 1'b0;
            end else begin
                bank_write[bank] <= clear_valid | (port_valid[SLICE] & (port_index[11*SLICE+8 +: 3] == 3'(bank / 4)));
            end
        end
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
        always_ff @(posedge clk) begin
            bank_address[8*slice +: 8] <= clear_valid ? clear_address : port_index[11*slice +: 8];
            bank_data[64*slice +: 64] <= clear_valid ? 64'd0 : port_word[64*slice +: 64];
        end
    end

endmodule
