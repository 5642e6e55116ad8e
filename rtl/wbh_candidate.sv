module wbh_candidate #(
    parameter int LANES = 32,
    localparam int BANKS = 32 / LANES
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [31:0]        report_valid,
    input  logic [LANES*4-1:0] report_slot,
    input  logic [LANES*4-1:0] report_hit,
    input  logic [LANES*8-1:0] report_column,
    input  logic [319:0]       queue_row,
    output logic [15:0]        row_free,
    output logic               pick_valid,
    output logic [26:0]        pick_addr,
    output logic [1:0]         pick_way,
    input  logic               pick_take
);

    logic [15:0][31:0][3:0]  hit;
    logic [15:0][31:0][7:0]  column;
    logic [15:0][LANES-1:0]  reported;
    logic [15:0]             started;
    logic [15:0]             has_hit;
    logic [15:0]             fresh;
    logic [15:0]             done;

    logic                    choice_valid;
    logic [15:0]             choice;
    logic [15:0]             choice_next;

    logic [31:0][3:0]        chosen_hit;
    logic [31:0][7:0]        chosen_column;
    logic [19:0]             chosen_row;
    logic [3:0]              chosen_slot;
    logic [31:0]             bank_any;
    logic [31:0]             first_bank;
    logic [31:0][3:0]        first_way;
    logic [31:0][1:0]        first_way_index;
    logic [31:0][1:0]        first_way_column;
    logic                    found;
    logic                    load;
    logic [4:0]              found_bank;
    logic [1:0]              found_way;
    logic [1:0]              found_column;

    logic                    entry_valid [2];
    logic [3:0]              entry_slot [2];
    logic [26:0]             entry_addr [2];
    logic [1:0]              entry_way [2];

    // first request after the current choice, wrapping round
    function automatic logic [15:0] next_after(input logic [15:0] request, input logic [15:0] current);
        logic [15:0] later;
        logic [15:0] masked;
        logic [15:0] pool;
        logic        seen;
        later = '0;
        seen = 1'b0;
        for (int slot = 0; slot < 16; slot++) begin
            later[slot] = seen;
            seen = seen | current[slot];
        end
        masked = request & later;
        pool = (|masked) ? masked : request;
        next_after = '0;
        seen = 1'b0;
        for (int slot = 0; slot < 16; slot++) begin
            next_after[slot] = pool[slot] & ~seen;
            seen = seen | pool[slot];
        end
    endfunction

    // hit table, written by row slot as lanes report
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        for (genvar bank = 0; bank < 32; bank++) begin : g_bank
            localparam int LANE = bank / BANKS;
            logic write;
            logic [3:0] taken;

            assign write = report_valid[bank] & (report_slot[4*LANE +: 4] == 4'(slot));
            assign taken = {4{load & found & choice[slot] & first_bank[bank]}} & first_way[bank];

            always_ff @(posedge clk) begin
                if (rst) begin
                    hit[slot][bank] <= '0;
                end else if (write) begin
                    hit[slot][bank] <= report_hit[4*LANE +: 4];
                end else begin
                    hit[slot][bank] <= hit[slot][bank] & ~taken;
                end
            end

            always_ff @(posedge clk) begin
                if (write) begin
                    column[slot][bank] <= report_column[8*LANE +: 8];
                end
            end
        end

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
            always_ff @(posedge clk) begin
                if (rst || done[slot]) begin
                    reported[slot][lane] <= 1'b0;
                end else if (report_valid[lane*BANKS + BANKS - 1] && report_slot[4*lane +: 4] == 4'(slot)) begin
                    reported[slot][lane] <= 1'b1;
                end
            end
        end

        assign has_hit[slot] = |hit[slot];

        // a row is freed once every lane has reported and its last hit has left the pick queue
        assign done[slot] = (&reported[slot]) & ~has_hit[slot]
                          & ~(entry_valid[0] & (entry_slot[0] == 4'(slot)))
                          & ~(entry_valid[1] & (entry_slot[1] == 4'(slot)));

        always_ff @(posedge clk) begin
            if (rst || done[slot]) begin
                started[slot] <= 1'b0;
            end else if (load && found && choice[slot]) begin
                started[slot] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            row_free <= '0;
        end else begin
            row_free <= done;
        end
    end

    // row choice: a row with no pick yet first, the others round-robin
    assign fresh = has_hit & ~started;
    assign choice_next = next_after((|fresh) ? fresh : has_hit, choice);

    always_ff @(posedge clk) begin
        if (rst) begin
            choice_valid <= 1'b0;
            choice <= 16'd1;
        end else begin
            choice_valid <= |has_hit;
            if (|has_hit) begin
                choice <= choice_next;
            end
        end
    end

    // first hit of the chosen row, by bank then way
    always_comb begin
        chosen_hit = '0;
        chosen_column = '0;
        chosen_row = '0;
        chosen_slot = '0;
        for (int slot = 0; slot < 16; slot++) begin
            chosen_hit = chosen_hit | (hit[slot] & {128{choice[slot]}});
            chosen_column = chosen_column | (column[slot] & {256{choice[slot]}});
            chosen_row = chosen_row | (queue_row[20*slot +: 20] & {20{choice[slot]}});
            chosen_slot = chosen_slot | (4'(slot) & {4{choice[slot]}});
        end
    end

    for (genvar bank = 0; bank < 32; bank++) begin : g_first_way
        logic [3:0] ways;
        logic [7:0] columns;

        assign ways = chosen_hit[bank];
        assign columns = chosen_column[bank];
        assign bank_any[bank] = |ways;
        assign first_way[bank] = {ways[3] & ~|ways[2:0], ways[2] & ~|ways[1:0], ways[1] & ~ways[0], ways[0]};
        assign first_way_index[bank] = {~ways[0] & ~ways[1], ~ways[0] & (ways[1] | ~ways[2])};
        assign first_way_column[bank] = columns[2*first_way_index[bank] +: 2];
    end

    always_comb begin
        logic seen;
        seen = 1'b0;
        found_bank = '0;
        found_way = '0;
        found_column = '0;
        for (int bank = 0; bank < 32; bank++) begin
            first_bank[bank] = bank_any[bank] & ~seen;
            seen = seen | bank_any[bank];
            found_bank = found_bank | (5'(bank) & {5{first_bank[bank]}});
            found_way = found_way | (first_way_index[bank] & {2{first_bank[bank]}});
            found_column = found_column | (first_way_column[bank] & {2{first_bank[bank]}});
        end
    end

    assign found = choice_valid & (|bank_any);

    // two-entry pick queue: a hit leaves the table when it enters, so the head can be
    // taken every cycle while the table is not held by the arbiter's take
    assign load = ~entry_valid[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid[0] <= 1'b0;
            entry_valid[1] <= 1'b0;
        end else begin
            if (pick_take || !entry_valid[0]) begin
                entry_valid[0] <= entry_valid[1] | found;
            end
            entry_valid[1] <= ~pick_take & entry_valid[0] & (entry_valid[1] | found);
        end
    end

    always_ff @(posedge clk) begin
        if (pick_take || !entry_valid[0]) begin
            entry_slot[0] <= entry_valid[1] ? entry_slot[1] : chosen_slot;
            entry_addr[0] <= entry_valid[1] ? entry_addr[1] : {chosen_row, found_bank, found_column};
            entry_way[0] <= entry_valid[1] ? entry_way[1] : found_way;
        end
        if (!entry_valid[1]) begin
            entry_slot[1] <= chosen_slot;
            entry_addr[1] <= {chosen_row, found_bank, found_column};
            entry_way[1] <= found_way;
        end
    end

    assign pick_valid = entry_valid[0];
    assign pick_addr = entry_addr[0];
    assign pick_way = entry_way[0];

endmodule
