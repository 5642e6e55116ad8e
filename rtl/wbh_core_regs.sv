module wbh_core_regs (
    input  logic        clk,
    input  logic        rst,
    input  logic        reg_valid,
    input  logic        reg_write,
    input  logic [3:0]  reg_addr,
    input  logic        reg_wdata,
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

    localparam logic [3:0] CTRL_WORD = 4'd1;
    localparam logic [3:0] STATUS_WORD = 4'd2;
    localparam logic [3:0] CLEAR_WORD = 4'd3;
    localparam logic [3:0] FIRST_COUNTER_WORD = 4'd4;
    localparam int COUNTERS = 7;

    logic        enable;
    logic        clear;
    logic [3:0]  event_count [COUNTERS];
    logic [3:0]  event_input [COUNTERS];
    logic [31:0] counter [COUNTERS];
    logic [31:0] status;
    logic [31:0] read_value;

    // events, registered at the input
    assign event_input[0] = {3'd0, ev_row};
    assign event_input[1] = {3'd0, ev_probe};
    assign event_input[2] = {3'd0, ev_line};
    assign event_input[3] = {3'd0, ev_squash};
    assign event_input[4] = {3'd0, ev_drop};
    assign event_input[5] = ev_ecc_corrected;
    assign event_input[6] = ev_ecc_uncorrectable;

    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst) begin
                event_count[i] <= 4'd0;
            end else begin
                event_count[i] <= event_input[i];
            end
        end
    end

    // control
    assign clear = reg_valid & reg_write & (reg_addr == CLEAR_WORD) & reg_wdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            enable <= 1'b1;
        end else if (reg_valid & reg_write & (reg_addr == CTRL_WORD)) begin
            enable <= reg_wdata;
        end
    end

    assign cfg_enable = enable;

    // counters
    always_ff @(posedge clk) begin
        for (int i = 0; i < COUNTERS; i++) begin
            if (rst | clear) begin
                counter[i] <= 32'd0;
            end else begin
                counter[i] <= counter[i] + 32'(event_count[i]);
            end
        end
    end

    // read
    assign status = {11'd0, st_walk_done, st_entries, st_rows, st_credits};

    always_comb begin
        read_value = 32'd0;
        if (reg_addr == CTRL_WORD) begin
            read_value = {31'd0, enable};
        end
        if (reg_addr == STATUS_WORD) begin
            read_value = status;
        end
        for (int i = 0; i < COUNTERS; i++) begin
            if (reg_addr == FIRST_COUNTER_WORD + 4'(i)) begin
                read_value = counter[i];
            end
        end
    end

    // held for the crossing, so it has no reset
    always_ff @(posedge clk) begin
        if (reg_valid) begin
            reg_rdata <= read_value;
        end
    end

endmodule
