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

    // bank of a row slot that picks are taken from, with its remaining hits
    typedef struct packed {
        logic       valid;
        logic [4:0] bank;
        logic [3:0] ways;
        logic [7:0] columns;
    } head_t;

    logic [15:0][31:0][3:0]  hit;
    logic [15:0][31:0][7:0]  column;
    logic [15:0][LANES-1:0]  reported;
    logic [15:0]             started;
    logic [15:0]             done;
    head_t [15:0]            head;
    logic [15:0]             arrived;
    logic [15:0]             has_hit;
    logic [31:0]             report_any;

    logic [15:0]             fresh;
    logic [15:0]             choice;
    logic [15:0]             choice_next;
    logic [15:0]             picked;

    head_t                   chosen;
    logic [19:0]             chosen_row;
    logic [3:0]              chosen_slot;
    logic [1:0]              chosen_way;
    logic [1:0]              chosen_column;
    logic                    load;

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

    // lowest set way, as an index
    function automatic logic [1:0] lowest(input logic [2:0] ways);
        lowest = {~ways[0] & ~ways[1], ~ways[0] & (ways[1] | ~ways[2])};
    endfunction

    // first bank of a row slot with a hit, passing over one bank
    function automatic head_t first_bank(input logic [31:0][3:0] hits, input logic [31:0][7:0] columns,
                                         input logic [31:0] skip);
        logic [31:0] ready;
        logic [31:0] here;
        for (int bank = 0; bank < 32; bank++) begin
            ready[bank] = (|hits[bank]) & ~skip[bank];
        end
        // lowest ready bank, one-hot
        here = ready & (~ready + 32'd1);
        first_bank = '0;
        for (int bank = 0; bank < 32; bank++) begin
            first_bank.bank = first_bank.bank | (5'(bank) & {5{here[bank]}});
            first_bank.ways = first_bank.ways | (hits[bank] & {4{here[bank]}});
            first_bank.columns = first_bank.columns | (columns[bank] & {8{here[bank]}});
        end
        first_bank.valid = |ready;
    endfunction

    // banks reported with a hit
    for (genvar bank = 0; bank < 32; bank++) begin : g_report
        assign report_any[bank] = |report_hit[4*(bank / BANKS) +: 4];
    end

    // hit table, written by row slot as lanes report
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic [31:0] write;
        logic [31:0] in_head;
        logic [1:0]  way;
        logic [3:0]  rest;
        logic        last;

        assign way = lowest(head[slot].ways[2:0]);
        assign rest = head[slot].ways & ~(4'b0001 << way);
        assign last = ~|rest;

        for (genvar bank = 0; bank < 32; bank++) begin : g_bank
            localparam int LANE = bank / BANKS;

            assign write[bank] = report_valid[bank] & (report_slot[4*LANE +: 4] == 4'(slot));
            assign in_head[bank] = head[slot].valid & (head[slot].bank == 5'(bank));

            always_ff @(posedge clk) begin
                if (rst) begin
                    hit[slot][bank] <= '0;
                end else if (write[bank]) begin
                    hit[slot][bank] <= report_hit[4*LANE +: 4];
                end else if (picked[slot] && last && in_head[bank]) begin
                    hit[slot][bank] <= '0;
                end
            end

            always_ff @(posedge clk) begin
                if (write[bank]) begin
                    column[slot][bank] <= report_column[8*LANE +: 8];
                end
            end
        end

        // The next head bank is searched from registers alone, passing over the current head, so
        // that the late pick decision only chooses between the search and the current head. The
        // head bank stays in the table until its last way is taken. Hits written at an edge join
        // the search one cycle later and are counted by arrived meanwhile.
        always_ff @(posedge clk) begin
            if (rst) begin
                head[slot] <= '0;
            end else if (!head[slot].valid || (picked[slot] && last)) begin
                head[slot] <= first_bank(hit[slot], column[slot], in_head);
            end else if (picked[slot]) begin
                head[slot].ways <= rest;
            end
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                arrived[slot] <= 1'b0;
            end else begin
                arrived[slot] <= |(write & report_any);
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

        assign has_hit[slot] = head[slot].valid | arrived[slot];
        assign fresh[slot] = has_hit[slot] & ~started[slot];
        assign picked[slot] = load & choice[slot] & head[slot].valid;

        // a row is freed once every lane has reported and its last hit has left the pick queue
        assign done[slot] = (&reported[slot]) & ~has_hit[slot]
                          & ~(entry_valid[0] & (entry_slot[0] == 4'(slot)))
                          & ~(entry_valid[1] & (entry_slot[1] == 4'(slot)));

        always_ff @(posedge clk) begin
            if (rst || done[slot]) begin
                started[slot] <= 1'b0;
            end else if (picked[slot]) begin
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
    assign choice_next = next_after((|fresh) ? fresh : has_hit, choice);

    always_ff @(posedge clk) begin
        if (rst) begin
            choice <= 16'd1;
        end else if (|has_hit) begin
            choice <= choice_next;
        end
    end

    // lowest way of the chosen row's head bank
    always_comb begin
        chosen = '0;
        chosen_row = '0;
        chosen_slot = '0;
        for (int slot = 0; slot < 16; slot++) begin
            chosen = chosen | (head[slot] & {$bits(head_t){choice[slot]}});
            chosen_row = chosen_row | (queue_row[20*slot +: 20] & {20{choice[slot]}});
            chosen_slot = chosen_slot | (4'(slot) & {4{choice[slot]}});
        end
    end

    assign chosen_way = lowest(chosen.ways[2:0]);
    assign chosen_column = chosen.columns[2*chosen_way +: 2];

    // two-entry pick queue: a hit leaves its head bank when it enters, so the queue head can be
    // taken every cycle while the table is not held by the arbiter's take
    assign load = ~entry_valid[1];

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid[0] <= 1'b0;
            entry_valid[1] <= 1'b0;
        end else begin
            if (pick_take || !entry_valid[0]) begin
                entry_valid[0] <= entry_valid[1] | chosen.valid;
            end
            entry_valid[1] <= ~pick_take & entry_valid[0] & (entry_valid[1] | chosen.valid);
        end
    end

    always_ff @(posedge clk) begin
        if (pick_take || !entry_valid[0]) begin
            entry_slot[0] <= entry_valid[1] ? entry_slot[1] : chosen_slot;
            entry_addr[0] <= entry_valid[1] ? entry_addr[1] : {chosen_row, chosen.bank, chosen_column};
            entry_way[0] <= entry_valid[1] ? entry_way[1] : chosen_way;
        end
        if (!entry_valid[1]) begin
            entry_slot[1] <= chosen_slot;
            entry_addr[1] <= {chosen_row, chosen.bank, chosen_column};
            entry_way[1] <= chosen_way;
        end
    end

    assign pick_valid = entry_valid[0];
    assign pick_addr = entry_addr[0];
    assign pick_way = entry_way[0];

endmodule
