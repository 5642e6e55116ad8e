module wbh_harvest_buf #(
    parameter bit PORT_REGISTERS = 1'b0
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            rst_early,
    input  logic            llc_rsp_valid,
    input  logic [5:0]      llc_rsp_id,
    input  logic            llc_rsp_dirty,
    input  logic [511:0]    llc_rsp_data,
    input  logic [63:0]     llc_rsp_ecc,
    output logic            wq_valid,
    output logic [26:0]     wq_addr,
    output logic [511:0]    wq_data,
    output logic [63:0]     wq_ecc,
    output logic            wq_poison,
    input  logic            wq_credit_return,
    output logic            prb_done_valid,
    output logic [5:0]      prb_done_id,
    output logic            prb_done_written,
    input  logic [63:0]     entry_live,
    input  logic [63:0]     entry_squash,
    input  logic [1727:0]   entry_addr,
    input  logic            snoop_squash,
    input  logic [26:0]     snoop_addr,
    output logic            end_rsp_valid,
    output logic [5:0]      end_rsp_id,
    output logic            end_out_valid,
    output logic [5:0]      end_out_id,
    output logic [63:0]     done_pending,
    output logic            release_valid,
    output logic [7:0]      credits,
    output logic            ev_line,
    output logic            ev_drop,
    output logic            ev_squash,
    output logic [3:0]      ev_ecc_corrected,
    output logic [3:0]      ev_ecc_uncorrectable
);

    localparam int ENTRIES = 64;
    localparam int WORDS = 8;
    localparam int PAIRS = 2;
    localparam int HALVES = 2;
    localparam int GROUPS = 8;
    localparam int GROUP_SIZE = 8;

    // each bit checks every lower bit at once, which keeps the pick two gates deep
    function automatic logic [GROUP_SIZE-1:0] lowest_one(input logic [GROUP_SIZE-1:0] bits);
        logic [GROUP_SIZE-1:0] one;
        for (int i = 0; i < GROUP_SIZE; i++) begin
            one[i] = bits[i] & ~|(bits & GROUP_SIZE'((1 << i) - 1));
        end
        return one;
    endfunction

    // lowest set bit of every group of eight
    function automatic logic [ENTRIES-1:0] group_lowest(input logic [ENTRIES-1:0] bits);
        logic [ENTRIES-1:0] picks;
        for (int g = 0; g < GROUPS; g++) begin
            picks[GROUP_SIZE*g +: GROUP_SIZE] = lowest_one(bits[GROUP_SIZE*g +: GROUP_SIZE]);
        end
        return picks;
    endfunction

    // the pick of the lowest group that has one
    function automatic logic [ENTRIES-1:0] first_group(input logic [ENTRIES-1:0] picks);
        logic [GROUPS-1:0] any;
        logic [GROUPS-1:0] first;
        logic [ENTRIES-1:0] select;
        for (int g = 0; g < GROUPS; g++) begin
            any[g] = |picks[GROUP_SIZE*g +: GROUP_SIZE];
        end
        first = lowest_one(any);
        for (int g = 0; g < GROUPS; g++) begin
            select[GROUP_SIZE*g +: GROUP_SIZE] = picks[GROUP_SIZE*g +: GROUP_SIZE] & {GROUP_SIZE{first[g]}};
        end
        return select;
    endfunction

    function automatic logic [5:0] encode(input logic [ENTRIES-1:0] one_hot);
        logic [5:0] index;
        index = 6'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (one_hot[e]) begin
                index = index | 6'(e);
            end
        end
        return index;
    endfunction

    // return pin registers
    // A line that waits here needs no snoop compare of its own. Its entry is
    // still live, so a snoop in the same cycle sets the squash flag that the
    // return gate reads a cycle later.
    logic         return_valid;
    logic [5:0]   return_id;
    logic         return_dirty;
    logic [511:0] return_data;
    logic [63:0]  return_ecc;

    if (PORT_REGISTERS) begin : g_return_port
        always_ff @(posedge clk) begin
            if (rst) begin
                return_valid <= 1'b0;
            end else begin
                return_valid <= llc_rsp_valid;
            end
        end

        always_ff @(posedge clk) begin
            return_id <= llc_rsp_id;
            return_dirty <= llc_rsp_dirty;
            return_data <= llc_rsp_data;
            return_ecc <= llc_rsp_ecc;
        end
    end else begin : g_return_pins
        assign return_valid = llc_rsp_valid;
        assign return_id = llc_rsp_id;
        assign return_dirty = llc_rsp_dirty;
        assign return_data = llc_rsp_data;
        assign return_ecc = llc_rsp_ecc;
    end

    // return register
    // The id is also kept decoded, so that the entry lookups below are
    // and-or trees rather than wide multiplexers on the id bits.
    logic               rsp_valid;
    logic [5:0]         rsp_id;
    logic [ENTRIES-1:0] rsp_select;
    logic               rsp_dirty;
    logic [511:0]       rsp_data;
    logic [63:0]        rsp_ecc;

    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid <= 1'b0;
        end else begin
            rsp_valid <= return_valid;
        end
    end

    always_ff @(posedge clk) begin
        rsp_id <= return_id;
        rsp_dirty <= return_dirty;
        rsp_data <= return_data;
        rsp_ecc <= return_ecc;
        for (int e = 0; e < ENTRIES; e++) begin
            rsp_select[e] <= return_id == 6'(e);
        end
    end

    // credit port register
    logic credit_return;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= wq_credit_return;
        end
    end

    // return gate
    logic rsp_live;
    logic rsp_squash;
    logic accept;

    assign rsp_live = |(rsp_select & entry_live);
    assign rsp_squash = |(rsp_select & entry_squash);
    assign accept = rsp_valid & rsp_live & rsp_dirty & ~rsp_squash;
    assign end_rsp_valid = rsp_valid & rsp_live & ~accept;
    assign end_rsp_id = rsp_id;
    assign ev_drop = rsp_valid & ~(rsp_live & rsp_dirty);

    // buffer picks
    // Each pick is split in two: the lowest slot of every group of eight is
    // registered, and the lowest group is chosen in the cycle of use. The read
    // picks see the squash flags a cycle late, so they are masked again here.
    logic [ENTRIES-1:0] buffered;
    logic [ENTRIES-1:0] buffered_next;
    logic [ENTRIES-1:0] read_groups;
    logic [ENTRIES-1:0] drop_groups;
    logic [ENTRIES-1:0] read_offer;
    logic [ENTRIES-1:0] read_pick;
    logic [ENTRIES-1:0] drop_pick;
    logic               read_any;
    logic               drop_any;
    logic [5:0]         read_id;
    logic [5:0]         drop_id;

    assign read_offer = read_groups & ~entry_squash;
    assign read_pick = first_group(read_offer);
    assign read_any = |read_offer;
    assign read_id = encode(read_pick);
    assign drop_pick = first_group(drop_groups);
    assign drop_any = |drop_groups;
    assign drop_id = encode(drop_pick);

    // pass-through or buffer
    // The count is taken when a line is committed to leave, four cycles ahead
    // of wq_valid, so that a line that passes always has its credit.
    logic [7:0] credit_count;
    logic       credit_free;
    logic       pass;
    logic       store;
    logic       read;
    logic       take;

    assign credit_free = credit_count != 8'd0;
    assign pass = accept & credit_free;
    assign store = accept & ~credit_free;
    assign read = read_any & credit_free & ~pass;
    assign take = pass | read;

    // credit count
    logic       giveback;
    logic [1:0] credit_gain;
    logic [7:0] count_up;

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_gain <= 2'd0;
        end else begin
            credit_gain <= 2'(credit_return) + 2'(giveback);
        end
    end

    assign count_up = credit_count + 8'(credit_gain);

    always_ff @(posedge clk) begin
        if (rst) begin
            credit_count <= 8'd0;
        end else if (take) begin
            credit_count <= count_up - 8'd1;
        end else begin
            credit_count <= count_up;
        end
    end

    assign credits = credit_count;

    // buffer macros
    // A slot is its entry: pair id[0], word id[5:1]. Only 64 of the 128 slots
    // can be live, so the top word address bit is 0. A store needs a cycle
    // without a free credit and a read needs one with, so the credit alone
    // steers the address and the return gate only reaches the enables.
    logic         access;
    logic [5:0]   slot;
    logic [26:0]  store_addr;
    logic [63:0]  store_state;
    logic [7:0]   store_state_check;
    logic [255:0] data_out [PAIRS][HALVES];
    logic [63:0]  check_out;
    logic [63:0]  state_out;

    assign access = store | read;
    assign slot = credit_free ? read_id : rsp_id;

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        for (genvar h = 0; h < HALVES; h++) begin : g_half
            wbh_sram_64x256 u_data (
                .clk        (clk),
                .enable     (access & (slot[0] == 1'(p))),
                .write      (store),
                .address    ({1'b0, slot[5:1]}),
                .write_data (rsp_data[256*h +: 256]),
                .read_data  (data_out[p][h])
            );
        end
    end

    wbh_sram_128x64 u_check (
        .clk        (clk),
        .enable     (access),
        .write      (store),
        .address    ({1'b0, slot}),
        .write_data (rsp_ecc),
        .read_data  (check_out)
    );

    // address and state word: check byte, 23 zero bits, id, line address
    always_comb begin
        store_addr = 27'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            store_addr = store_addr | (entry_addr[27*e +: 27] & {27{rsp_select[e]}});
        end
    end

    wbh_secded_enc u_state_encode (
        .data  ({31'd0, rsp_id, store_addr}),
        .check (store_state_check)
    );

    assign store_state = {store_state_check, 23'd0, rsp_id, store_addr};

    // The state macro runs one cycle behind the others, from registers, because
    // the entry select and the encoder leave no time for its setup. It still
    // sees at most one access per cycle.
    logic        state_enable;
    logic        state_write;
    logic [5:0]  state_slot;
    logic [63:0] state_write_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            state_enable <= 1'b0;
        end else begin
            state_enable <= access;
        end
    end

    always_ff @(posedge clk) begin
        state_write <= store;
        state_slot <= slot;
        state_write_data <= store_state;
    end

    wbh_sram_128x64 u_state (
        .clk        (clk),
        .enable     (state_enable),
        .write      (state_write),
        .address    ({1'b0, state_slot}),
        .write_data (state_write_data),
        .read_data  (state_out)
    );

    // buffered slots
    logic [ENTRIES-1:0] store_select;
    logic [ENTRIES-1:0] read_select;
    logic [ENTRIES-1:0] drop_select;
    logic               drop;
    logic               out_valid;

    // a squashed line in the buffer ends when no line is at the write-queue stage
    assign drop = drop_any & ~out_valid;

    assign store_select = rsp_select & {ENTRIES{store}};
    assign read_select = read_pick & {ENTRIES{read}};
    assign drop_select = drop_pick & {ENTRIES{drop}};
    assign buffered_next = (buffered | store_select) & ~read_select & ~drop_select;

    // squashed lines are never read, they leave through the drop
    always_ff @(posedge clk) begin
        if (rst) begin
            buffered <= '0;
            read_groups <= '0;
            drop_groups <= '0;
        end else begin
            buffered <= buffered_next;
            read_groups <= group_lowest(buffered_next & ~entry_squash);
            drop_groups <= group_lowest(buffered_next & entry_squash);
        end
    end

    // stage 1: pass-through line, or the read issued to the macros
    logic               line_valid;
    logic               line_pass;
    logic [5:0]         line_id;
    logic [ENTRIES-1:0] line_select;
    logic [511:0]       line_data;
    logic [63:0]        line_ecc;

    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
        end else begin
            line_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        line_pass <= pass;
        line_id <= pass ? rsp_id : read_id;
        line_select <= pass ? rsp_select : read_pick;
        line_data <= rsp_data;
        line_ecc <= rsp_ecc;
    end

    // stage 2: merge, registered beside the macros
    logic               merge_valid;
    logic               merge_stored;
    logic [5:0]         merge_id;
    logic [ENTRIES-1:0] merge_select;
    logic [511:0]       merge_data;
    logic [63:0]        merge_ecc;

    always_ff @(posedge clk) begin
        if (rst) begin
            merge_valid <= 1'b0;
        end else begin
            merge_valid <= line_valid;
        end
    end

    always_ff @(posedge clk) begin
        merge_stored <= ~line_pass;
        merge_id <= line_id;
        merge_select <= line_select;
        merge_ecc <= line_pass ? line_ecc : check_out;
        for (int h = 0; h < HALVES; h++) begin
            if (line_pass) begin
                merge_data[256*h +: 256] <= line_data[256*h +: 256];
            end else if (line_id[0]) begin
                merge_data[256*h +: 256] <= data_out[1][h];
            end else begin
                merge_data[256*h +: 256] <= data_out[0][h];
            end
        end
    end

    // stage 3: check and correction
    logic [511:0] fixed_data;
    logic [7:0]   word_corrected;
    logic [7:0]   word_uncorrectable;
    logic [26:0]  merge_addr;

    for (genvar j = 0; j < WORDS; j++) begin : g_word
        wbh_secded_dec u_decode (
            .data          (merge_data[64*j +: 64]),
            .check         (merge_ecc[8*j +: 8]),
            .fixed_data    (fixed_data[64*j +: 64]),
            .corrected     (word_corrected[j]),
            .uncorrectable (word_uncorrectable[j])
        );
    end

    always_comb begin
        merge_addr = 27'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            merge_addr = merge_addr | (entry_addr[27*e +: 27] & {27{merge_select[e]}});
        end
    end

    logic               out_pass_valid;
    logic [5:0]         out_id;
    logic [ENTRIES-1:0] out_select;
    logic [26:0]        out_addr;
    logic [511:0]       out_data;
    logic [7:0]         out_corrected;
    logic [7:0]         out_uncorrectable;
    logic               out_stored;
    logic [63:0]        out_state;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_pass_valid <= 1'b0;
        end else begin
            out_pass_valid <= merge_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_id <= merge_id;
        out_select <= merge_select;
        out_addr <= merge_addr;
        out_data <= fixed_data;
        out_corrected <= word_corrected;
        out_uncorrectable <= word_uncorrectable;
        out_stored <= merge_stored;
        out_state <= state_out;
    end

    assign out_valid = out_pass_valid;

    // stored address and state, checked a cycle after the data
    logic [63:0] state_fixed;
    logic        state_uncorrectable;
    logic        state_bad;

    wbh_secded_dec u_state_decode (
        .data          ({8'd0, out_state[55:0]}),
        .check         (out_state[63:56]),
        .fixed_data    (state_fixed),
        .corrected     (),
        .uncorrectable (state_uncorrectable)
    );

    // a single-bit error in the state word is corrected and only the result is compared
    assign state_bad = out_stored & (state_uncorrectable | (state_fixed != {31'd0, out_id, out_addr}));

    // stage 4: squash re-check and the write-queue port register
    // The snoop register is compared with the address the line carries, which
    // equals its entry's address while the entry is live.
    logic        out_live;
    logic        out_squash;
    logic        snoop_match;
    logic        blocked;
    logic        handoff;
    logic        poison;
    logic [63:0] out_ecc;
    logic        handoff_valid;

    assign out_live = |(out_select & entry_live);
    assign out_squash = |(out_select & entry_squash);
    assign snoop_match = snoop_squash & out_live & (snoop_addr == out_addr);
    assign blocked = out_squash | snoop_match;
    assign handoff = out_valid & ~blocked;
    assign poison = (|out_uncorrectable) | state_bad;
    assign giveback = out_valid & blocked;

    for (genvar j = 0; j < WORDS; j++) begin : g_recode
        wbh_secded_enc u_encode (
            .data  (out_data[64*j +: 64]),
            .check (out_ecc[8*j +: 8])
        );
    end

    always_ff @(posedge clk) begin
        if (rst_early) begin
            handoff_valid <= 1'b0;
        end else begin
            handoff_valid <= handoff;
        end
    end

    always_ff @(posedge clk) begin
        wq_addr <= out_addr;
        wq_data <= out_data;
        wq_ecc <= out_ecc;
        wq_poison <= poison;
    end

    assign wq_valid = handoff_valid;
    assign ev_line = handoff_valid;

    // error counts of every line that reaches the check
    always_comb begin
        ev_ecc_corrected = 4'd0;
        ev_ecc_uncorrectable = 4'd0;
        for (int j = 0; j < WORDS; j++) begin
            ev_ecc_corrected = ev_ecc_corrected + 4'(out_valid & out_corrected[j]);
            ev_ecc_uncorrectable = ev_ecc_uncorrectable + 4'(out_valid & out_uncorrectable[j]);
        end
    end

    // harvest ends
    logic [ENTRIES-1:0] end_select;

    assign end_out_valid = out_valid | drop;
    assign end_out_id = out_valid ? out_id : drop_id;
    assign end_select = (rsp_select & {ENTRIES{end_rsp_valid}}) | (out_select & {ENTRIES{out_valid}}) | drop_select;

    // done reports, picked by groups as the buffer reads are
    logic [ENTRIES-1:0] pending;
    logic [ENTRIES-1:0] pending_next;
    logic [ENTRIES-1:0] done_groups;
    logic [ENTRIES-1:0] done_select;
    logic [ENTRIES-1:0] written;
    logic               done_any;
    logic               report_valid;
    logic               report_squash;

    assign done_select = first_group(done_groups);
    assign done_any = |done_groups;
    assign pending_next = (pending & ~done_select) | end_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            done_groups <= '0;
        end else begin
            pending <= pending_next;
            done_groups <= group_lowest(pending_next);
        end
    end

    // only the write-queue stage can end a harvest written
    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (end_select[e]) begin
                written[e] <= out_select[e] & handoff & ~poison;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_early) begin
            report_valid <= 1'b0;
        end else begin
            report_valid <= done_any;
        end
    end

    // The flag of an entry holds from its end until the entry is reused, which
    // is never before its report, so a squashed harvest is counted once here.
    always_ff @(posedge clk) begin
        prb_done_id <= encode(done_select);
        prb_done_written <= |(done_select & written);
        report_squash <= |(done_select & entry_squash);
    end

    assign prb_done_valid = report_valid;
    assign done_pending = pending;
    assign release_valid = done_any;
    assign ev_squash = report_valid & report_squash;

endmodule
