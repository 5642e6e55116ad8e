module wbh_scan_lane #(
    parameter int LANES = 32,
    localparam int BANKS = 32 / LANES,
    localparam int QUEUE_DEPTH = 8,
    localparam int WAIT_DEPTH = QUEUE_DEPTH - 1,
    localparam int POINTER_BITS = $clog2(WAIT_DEPTH),
    localparam int COUNT_BITS = $clog2(WAIT_DEPTH + 1)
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
    logic             wait_full;
    logic [WAIT_DEPTH-1:0][23:0] wait_entry;
    logic [POINTER_BITS-1:0] wait_first;
    logic [POINTER_BITS-1:0] wait_last;
    logic [COUNT_BITS-1:0] wait_count;
    logic             head_free;
    logic             wait_push;
    logic             wait_pop;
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

    // row queue: the head row under read and up to seven rows behind it
    assign head_free = ~head_valid | row_done;
    assign wait_valid = wait_count != '0;
    assign wait_full = wait_count == COUNT_BITS'(WAIT_DEPTH);
    assign wait_pop = head_free & wait_valid;
    assign wait_push = bcast_valid & ~(head_free & ~wait_valid);

    always_ff @(posedge gclk) begin
        if (rst) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= wait_valid | bcast_valid;
        end
    end

    always_ff @(posedge gclk) begin
        if (head_free) begin
            {head_slot, head_word, head_tag} <= wait_valid ? wait_entry[wait_first]
                                                           : {bcast_slot, bcast_word, bcast_tag};
        end
    end

    always_ff @(posedge gclk) begin
        if (rst) begin
            wait_first <= '0;
            wait_last <= '0;
            wait_count <= '0;
        end else begin
            if (wait_pop) begin
                wait_first <= wait_first == POINTER_BITS'(WAIT_DEPTH - 1) ? '0 : wait_first + 1'b1;
            end
            if (wait_push) begin
                wait_last <= wait_last == POINTER_BITS'(WAIT_DEPTH - 1) ? '0 : wait_last + 1'b1;
            end
            wait_count <= wait_count + COUNT_BITS'(wait_push) - COUNT_BITS'(wait_pop);
        end
    end

    // every broadcast is written at the tail, also one that goes straight to
    // the head, so the entry enables do not wait for the bank write
    for (genvar entry = 0; entry < WAIT_DEPTH; entry++) begin : g_wait
        always_ff @(posedge gclk) begin
            if (bcast_valid && wait_last == POINTER_BITS'(entry)) begin
                wait_entry[entry] <= {bcast_slot, bcast_word, bcast_tag};
            end
        end
    end

    // the scheduler mirrors this queue and never broadcasts into a full one
    always_ff @(posedge gclk) begin
        if (!rst) begin
            assert (!(bcast_valid && wait_full && !head_free));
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
