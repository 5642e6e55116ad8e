module wbh_scan_lane #(
    parameter int LANES = 32,
    localparam int BANKS = 32 / LANES
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  scan_en,
    input  logic                  bcast_valid,
    input  logic [3:0]            bcast_slot,
    input  logic [7:0]            bcast_word,
    input  logic [11:0]           bcast_tag,
    output logic [BANKS-1:0]      bank_read_enable,
    output logic [7:0]            bank_read_address,
    input  logic [BANKS-1:0]      bank_read_accept,
    input  logic [BANKS*64-1:0]   bank_read_data,
    output logic [BANKS-1:0]      report_valid,
    output logic [3:0]            report_slot,
    output logic [3:0]            report_hit,
    output logic [7:0]            report_column
);

    logic             gclk;
    logic             clock_enable;

    logic             head_valid;
    logic [3:0]       head_slot;
    logic [7:0]       head_word;
    logic [11:0]      head_tag;
    logic             wait_valid;
    logic [3:0]       wait_slot;
    logic [7:0]       wait_word;
    logic [11:0]      wait_tag;
    logic             head_free;
    logic             wait_load;
    logic             read_taken;
    logic             row_done;

    logic [BANKS-1:0] read_valid;
    logic [3:0]       read_slot;
    logic [11:0]      read_tag;
    logic [63:0]      read_word;
    logic [3:0]       way_hit;
    logic [7:0]       way_column;

    // the lane clock runs while a row is queued, read or reported
    assign clock_enable = rst | bcast_valid | head_valid | wait_valid | (|read_valid) | (|report_valid);

    wbh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // bank order at 16 lanes
    if (BANKS == 1) begin : g_one_bank
        assign bank_read_enable = head_valid;
        assign row_done = bank_read_accept[0];
        assign read_word = bank_read_data;
    end else begin : g_two_banks
        logic phase;

        assign bank_read_enable[0] = head_valid & ~phase;
        assign bank_read_enable[1] = head_valid & phase;
        assign row_done = bank_read_accept[1];
        assign read_word = read_valid[1] ? bank_read_data[127:64] : bank_read_data[63:0];

        always_ff @(posedge gclk) begin
            if (rst) begin
                phase <= 1'b0;
            end else if (read_taken) begin
                phase <= ~phase;
            end
        end
    end

    assign bank_read_address = head_word;
    assign read_taken = |bank_read_accept;

    // two-entry row queue
    assign head_free = ~head_valid | row_done;
    assign wait_load = (head_free & wait_valid) | (~head_free & ~wait_valid);

    always_ff @(posedge gclk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= wait_valid | bcast_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (head_free) begin
            head_slot <= wait_valid ? wait_slot : bcast_slot;
            head_word <= wait_valid ? wait_word : bcast_word;
            head_tag <= wait_valid ? wait_tag : bcast_tag;
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            wait_valid <= 1'b0;
        end else if (wait_load) begin
            wait_valid <= bcast_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (wait_load) begin
            wait_slot <= bcast_slot;
            wait_word <= bcast_word;
            wait_tag <= bcast_tag;
        end
    end

    // the scheduler mirrors this queue and never broadcasts into a full one
    always_ff @(posedge gclk) begin
        if (!rst) begin
            assert (!(bcast_valid && wait_valid && !head_free));
        end
    end

    // read stage
    always_ff @(posedge gclk) begin
        if (rst) begin
            read_valid <= '0;
        end else begin
            read_valid <= bank_read_accept;
        end
    end

    always_ff @(posedge gclk) begin
        if (read_taken) begin
            read_slot <= head_slot;
            read_tag <= head_tag;
        end
    end

    // tag compare beside the macro
    for (genvar way = 0; way < 4; way++) begin : g_way
        logic [15:0] state;

        assign state = read_word[16*way +: 16];
        assign way_hit[way] = (|read_valid) & state[15] & state[14] & (state[13:2] == read_tag);
        assign way_column[2*way +: 2] = state[1:0];
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            report_valid <= '0;
        end else begin
            report_valid <= read_valid;
        end
    end

    always_ff @(posedge gclk) begin
        report_hit <= way_hit;
        report_slot <= read_slot;
        report_column <= way_column;
    end

endmodule
