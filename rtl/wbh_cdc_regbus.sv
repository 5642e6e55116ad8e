module wbh_cdc_regbus (
    input  logic        fab_clk,
    input  logic        fab_rst,
    output logic        fab_ready,
    input  logic        fab_start,
    input  logic        fab_write,
    input  logic [3:0]  fab_addr,
    input  logic        fab_wdata,
    output logic        fab_done,
    output logic [31:0] fab_rdata,
    input  logic        core_clk,
    input  logic        core_rst,
    output logic        core_valid,
    output logic        core_write,
    output logic [3:0]  core_addr,
    output logic        core_wdata,
    input  logic [31:0] core_rdata
);

    logic        request;
    logic        request_at_core;
    logic        acknowledge;
    logic        acknowledge_at_fab;
    logic [1:0]  settled;
    logic        held_write;
    logic [3:0]  held_addr;
    logic        held_wdata;

    // fabric side
    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            request <= 1'b0;
        end else if (fab_start) begin
            request <= 1'b1;
        end else if (acknowledge_at_fab) begin
            request <= 1'b0;
        end
    end

    // The request fields have no reset, so a fabric reset in mid-transfer
    // leaves the core side sampling the same values it was given.
    always_ff @(posedge fab_clk) begin
        if (fab_start) begin
            held_write <= fab_write;
            held_addr <= fab_addr;
            held_wdata <= fab_wdata;
        end
    end

    wbh_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_acknowledge_sync (
        .clk (fab_clk),
        .rst (fab_rst),
        .d   (acknowledge),
        .q   (acknowledge_at_fab)
    );

    // The acknowledge synchroniser reads low while it refills after a fabric
    // reset, so no request is raised until it carries the core side's level.
    always_ff @(posedge fab_clk) begin
        if (fab_rst) begin
            settled <= 2'b00;
        end else begin
            settled <= {settled[0], 1'b1};
        end
    end

    assign fab_ready = settled[1] & ~request & ~acknowledge_at_fab;
    assign fab_done = request & acknowledge_at_fab;
    assign fab_rdata = core_rdata;

    // core side
    wbh_sync #(
        .WIDTH  (1),
        .STAGES (2)
    ) u_request_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (request),
        .q   (request_at_core)
    );

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            acknowledge <= 1'b0;
        end else begin
            acknowledge <= request_at_core;
        end
    end

    assign core_valid = request_at_core & ~acknowledge;
    assign core_write = held_write;
    assign core_addr = held_addr;
    assign core_wdata = held_wdata;

endmodule
