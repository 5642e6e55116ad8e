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

    // free credits needed to issue a probe; ECO A raises it to 12
    localparam logic [7:0] PROBE_CREDIT_THRESHOLD = 8'd4;

    logic ready;
    logic credits_enough;
    logic issue;
    logic valid;

    // ready port register
    always_ff @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
        end else begin
            ready <= prb_ready;
        end
    end

    assign credits_enough = credits >= PROBE_CREDIT_THRESHOLD;
    assign issue = pick_valid & free_valid & ready & credits_enough & cfg_enable;

    assign pick_take = issue;
    assign alloc_valid = issue;
    assign alloc_id = free_id;
    assign alloc_addr = pick_addr;

    // probe port register
    always_ff @(posedge clk) begin
        if (rst_early) begin
            valid <= 1'b0;
        end else begin
            valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        prb_addr <= pick_addr;
        prb_way <= pick_way;
        prb_id <= free_id;
    end

    assign prb_valid = valid;
    assign ev_probe = valid;

endmodule
