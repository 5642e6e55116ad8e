module wbh_scan_sched #(
    parameter int LANES = 32,
    parameter bit PORT_REGISTERS = 1'b0,
    localparam int BANKS = 32 / LANES,
    localparam int QUEUE_DEPTH = 8
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          rst_early,
    input  logic          cfg_enable,
    input  logic          orn_valid,
    input  logic [19:0]   orn_row,
    output logic          orn_ready,
    output logic          clear_valid,
    output logic [7:0]    clear_address,
    input  logic [31:0]   bank_write,
    output logic          bcast_valid,
    output logic [3:0]    bcast_slot,
    output logic [7:0]    bcast_word,
    output logic [11:0]   bcast_tag,
    input  logic [15:0]   row_free,
    output logic [319:0]  queue_row,
    output logic          ev_row,
    output logic [4:0]    st_rows,
    output logic          st_walk_done
);

    logic              walk_done;
    logic [7:0]        walk_address;

    logic              accept_mode;
    logic              handshake;
    logic              allocate;
    logic [15:0]       busy;
    logic [15:0]       busy_hold;
    logic [15:0]       busy_take;
    logic [3:0]        free_slot;
    logic [3:0]        free_slot_hold;
    logic [3:0]        free_slot_take;
    logic [4:0]        busy_count;

    logic              port_valid;
    logic [19:0]       port_row;
    logic [3:0]        port_slot;

    logic [15:0][3:0]  pending;
    logic [3:0]        pending_head;
    logic [3:0]        pending_tail;
    logic [4:0]        pending_count;
    logic              pending_empty;

    logic              lanes_ready;
    logic              issue;
    logic [3:0]        issue_slot;
    logic [19:0]       issue_row;

    // clearing walk, one word of every bank per cycle after reset
    always_ff @(posedge clk) begin
        if (rst) begin
            walk_done <= 1'b0;
            walk_address <= '0;
        end else if (!walk_done) begin
            walk_done <= &walk_address;
            walk_address <= walk_address + 8'd1;
        end
    end

    assign clear_valid = ~walk_done;
    assign clear_address = walk_address;
    assign st_walk_done = walk_done;

    // notification port
    // With port registers the pins load only these registers. The handshake
    // is taken a cycle later from the registered valid and the ready that was
    // presented with it, under the enable that ready was computed with.
    logic [19:0] handshake_row;

    if (PORT_REGISTERS) begin : g_orn_port
        logic        valid;
        logic        ready;
        logic        mode;
        logic [19:0] row;

        always_ff @(posedge clk) begin
            if (rst) begin
                valid <= 1'b0;
                ready <= 1'b0;
            end else begin
                valid <= orn_valid;
                ready <= orn_ready;
            end
        end

        always_ff @(posedge clk) begin
            mode <= accept_mode;
            row <= orn_row;
        end

        assign handshake = valid & ready;
        assign allocate = handshake & mode;
        assign handshake_row = row;
    end else begin : g_orn_pins
        assign handshake = orn_valid & orn_ready;
        assign allocate = handshake & accept_mode;
        assign handshake_row = orn_row;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            ev_row <= 1'b0;
        end else begin
            port_valid <= allocate;
            ev_row <= handshake;
        end
    end

    always_ff @(posedge clk) begin
        port_row <= handshake_row;
        port_slot <= free_slot;
    end

    // queue slots, freed by the candidate table once harvested
    // The next slot state is formed for both outcomes of the handshake, so the
    // late orn_valid only selects between them.
    always_comb begin
        busy_hold = busy & ~row_free;
        busy_take = busy_hold;
        busy_take[free_slot] = 1'b1;
    end

    always_comb begin
        free_slot_hold = '0;
        free_slot_take = '0;
        for (int slot = 15; slot >= 0; slot--) begin
            if (!busy_hold[slot]) begin
                free_slot_hold = 4'(slot);
            end
            if (!busy_take[slot]) begin
                free_slot_take = 4'(slot);
            end
        end
    end

    always_comb begin
        busy_count = '0;
        for (int slot = 0; slot < 16; slot++) begin
            busy_count = busy_count + 5'(busy[slot]);
        end
    end

    // room for the next notification, for both outcomes of the handshake
    logic room_hold;
    logic room_take;

    if (PORT_REGISTERS) begin : g_room_skid
        // A notification taken while ready is high reaches the slots a cycle
        // late, so ready stays high only while a second slot is free for it.
        // That slot is the skid entry, and the queue still takes 16 rows.
        logic        reserve;
        logic [15:0] skid_hold;
        logic [15:0] skid_take;

        assign reserve = orn_ready & accept_mode;

        always_comb begin
            skid_hold = busy_hold;
            skid_hold[free_slot_hold] = 1'b1;
            skid_take = busy_take;
            skid_take[free_slot_take] = 1'b1;
        end

        assign room_hold = reserve ? ~&skid_hold : ~&busy_hold;
        assign room_take = reserve ? ~&skid_take : ~&busy_take;
    end else begin : g_room
        assign room_hold = ~&busy_hold;
        assign room_take = ~&busy_take;
    end

    // At 16 lanes each lane reads two banks for a row, so the lanes take a row
    // only every second cycle. Ready is then low in the cycle after one in
    // which a notification may take a slot: after a handshake that allocates,
    // or with port registers, where that handshake is seen a cycle late, after
    // every cycle in which ready was high in the accepting mode.
    logic pace;

    if (BANKS == 1) begin : g_pace_off
        assign pace = 1'b0;
    end else if (PORT_REGISTERS) begin : g_pace_skid
        assign pace = orn_ready & accept_mode;
    end else begin : g_pace
        assign pace = allocate;
    end

    // ready is computed with the enable it is sampled with, so a notification
    // taken while the queue is full is always one that is discarded
    always_ff @(posedge clk) begin
        if (rst_early) begin
            orn_ready <= 1'b0;
        end else begin
            orn_ready <= walk_done & (~cfg_enable | (~pace & (allocate ? room_take : room_hold)));
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= '0;
            free_slot <= '0;
            accept_mode <= 1'b0;
            st_rows <= '0;
        end else begin
            busy <= allocate ? busy_take : busy_hold;
            free_slot <= allocate ? free_slot_take : free_slot_hold;
            accept_mode <= cfg_enable;
            st_rows <= busy_count;
        end
    end

    // rows by slot
    always_ff @(posedge clk) begin
        if (port_valid) begin
            queue_row[20*port_slot +: 20] <= port_row;
        end
    end

    // lane queue mirror: the same occupancy that each lane holds, advanced by
    // the same bank writes, so no lane feeds back a full flag across the block
    logic [LANES-1:0] lane_ready;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_mirror
        logic [3:0] count;
        logic [3:0] count_next;
        logic       row_done;
        logic       fill_risk;

        if (BANKS == 1) begin : g_one_bank
            assign row_done = (count != 4'd0) & ~bank_write[lane];
        end else begin : g_two_banks
            logic phase;
            logic read_taken;

            assign read_taken = (count != 4'd0) & ~bank_write[2*lane + 32'(phase)];
            assign row_done = read_taken & phase;

            always_ff @(posedge clk) begin
                if (rst) begin
                    phase <= 1'b0;
                end else if (read_taken) begin
                    phase <= ~phase;
                end
            end
        end

        assign count_next = count + 4'(bcast_valid) - 4'(row_done);

        // same as count_next != QUEUE_DEPTH, because a full lane is never sent a
        // row, but it leaves only one gate between the bank write and the AND
        assign fill_risk = (count == 4'(QUEUE_DEPTH)) | ((count == 4'(QUEUE_DEPTH - 1)) & bcast_valid);
        assign lane_ready[lane] = ~fill_risk | row_done;

        always_ff @(posedge clk) begin
            if (rst) begin
                count <= '0;
            end else begin
                count <= count_next;
            end
        end
    end

    assign lanes_ready = &lane_ready;

    // rows waiting for broadcast, in order of notification
    assign pending_empty = pending_count == 5'd0;

    // both outcomes of the lane check are summed ahead of it, so the late
    // lanes_ready only selects
    logic [3:0] head_issue;
    logic [3:0] tail_hold;
    logic [3:0] tail_issue;
    logic [4:0] count_hold;
    logic [4:0] count_issue;

    assign head_issue = pending_head + 4'(!pending_empty);
    assign tail_hold = pending_tail + 4'(port_valid);
    assign tail_issue = pending_tail + 4'(port_valid && !pending_empty);
    assign count_hold = pending_count + 5'(port_valid);
    assign count_issue = pending_empty ? pending_count : pending_count + 5'(port_valid) - 5'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_head <= '0;
            pending_tail <= '0;
            pending_count <= '0;
        end else if (lanes_ready) begin
            pending_head <= head_issue;
            pending_tail <= tail_issue;
            pending_count <= count_issue;
        end else begin
            pending_tail <= tail_hold;
            pending_count <= count_hold;
        end
    end

    // a row that is broadcast at once is written too, beyond the tail
    always_ff @(posedge clk) begin
        if (port_valid) begin
            pending[pending_tail] <= port_slot;
        end
    end

    // broadcast with the row-to-set mapping
    assign issue = lanes_ready & (port_valid | ~pending_empty);
    assign issue_slot = pending_empty ? port_slot : pending[pending_head];
    assign issue_row = pending_empty ? port_row : queue_row[20*issue_slot +: 20];

    always_ff @(posedge clk) begin
        if (rst) begin
            bcast_valid <= 1'b0;
        end else begin
            bcast_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        bcast_slot <= issue_slot;
        bcast_word <= issue_row[7:0] ^ issue_row[15:8] ^ {4'b0000, issue_row[19:16]};
        bcast_tag <= issue_row[19:8];
    end

endmodule
