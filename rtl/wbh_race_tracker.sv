module wbh_race_tracker (
    input  logic            clk,
    input  logic            rst,
    input  logic            alloc_valid,
    input  logic [5:0]      alloc_id,
    input  logic [26:0]     alloc_addr,
    output logic            free_valid,
    output logic [5:0]      free_id,
    input  logic            end_rsp_valid,
    input  logic [5:0]      end_rsp_id,
    input  logic            end_out_valid,
    input  logic [5:0]      end_out_id,
    input  logic [63:0]     done_pending,
    input  logic            release_valid,
    input  logic            snp_valid,
    input  logic [1:0]      snp_type,
    input  logic [26:0]     snp_addr,
    output logic [63:0]     entry_live,
    output logic [63:0]     entry_squash,
    output logic [1727:0]   entry_addr,
    output logic            snoop_squash,
    output logic [26:0]     snoop_addr,
    output logic [6:0]      st_entries
);

    localparam int ENTRIES = 64;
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

    // Snoop types that squash, indexed by snp_type. ECO B sets bit 1
    // (read-for-ownership) as well.
    localparam logic [3:0] SQUASH_TYPES = 4'b0100;

    logic [63:0] live;
    logic [63:0] squash;
    logic [26:0] address [ENTRIES];
    logic [63:0] alloc_select;
    logic [63:0] end_select;
    logic [63:0] free_candidates;
    logic [63:0] free_groups;
    logic [7:0]  free_group_any;
    logic [7:0]  free_group;
    logic [63:0] free_select;
    logic [63:0] snoop_hit;
    logic        snoop_valid;
    logic [1:0]  snoop_type;
    logic        squash_enable;
    logic [6:0]  entries;

    // snoop port register
    always_ff @(posedge clk) begin
        if (rst) begin
            snoop_valid <= 1'b0;
        end else begin
            snoop_valid <= snp_valid;
        end
    end

    always_ff @(posedge clk) begin
        snoop_type <= snp_type;
        snoop_addr <= snp_addr;
    end

    // squash enable, ahead of the comparator fan-out
    assign squash_enable = snoop_valid & SQUASH_TYPES[snoop_type];

    // entry updates
    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            alloc_select[e] = alloc_valid & (alloc_id == 6'(e));
            end_select[e] = (end_rsp_valid & (end_rsp_id == 6'(e))) | (end_out_valid & (end_out_id == 6'(e)));
            snoop_hit[e] = squash_enable & live[e] & (address[e] == snoop_addr);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            live <= '0;
        end else begin
            live <= (live & ~end_select) | alloc_select;
        end
    end

    // a flag stays set after the harvest ends, until the entry is reused
    always_ff @(posedge clk) begin
        if (rst) begin
            squash <= '0;
        end else begin
            squash <= (squash | snoop_hit) & ~alloc_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < ENTRIES; e++) begin
            if (alloc_select[e]) begin
                address[e] <= alloc_addr;
            end
        end
    end

    // next free entry
    // An entry stays busy until its done report has been sent, so that its id
    // is never reused while the LLC still holds it outstanding. The lowest free
    // entry of every group of eight is registered, and the lowest group is
    // chosen in the cycle of use.
    assign free_candidates = ~(live | done_pending | alloc_select);

    always_ff @(posedge clk) begin
        if (rst) begin
            free_groups <= '0;
        end else begin
            for (int g = 0; g < GROUPS; g++) begin
                free_groups[GROUP_SIZE*g +: GROUP_SIZE] <= lowest_one(free_candidates[GROUP_SIZE*g +: GROUP_SIZE]);
            end
        end
    end

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            free_group_any[g] = |free_groups[GROUP_SIZE*g +: GROUP_SIZE];
        end
        free_group = lowest_one(free_group_any);
        for (int g = 0; g < GROUPS; g++) begin
            free_select[GROUP_SIZE*g +: GROUP_SIZE] = free_groups[GROUP_SIZE*g +: GROUP_SIZE] & {GROUP_SIZE{free_group[g]}};
        end
        free_id = 6'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (free_select[e]) begin
                free_id = free_id | 6'(e);
            end
        end
    end

    assign free_valid = |free_group_any;

    // entries in use
    always_ff @(posedge clk) begin
        if (rst) begin
            entries <= 7'd0;
        end else begin
            entries <= entries + 7'(alloc_valid) - 7'(release_valid);
        end
    end

    always_comb begin
        for (int e = 0; e < ENTRIES; e++) begin
            entry_addr[27*e +: 27] = address[e];
        end
    end

    assign entry_live = live;
    assign entry_squash = squash;
    assign snoop_squash = squash_enable;
    assign st_entries = entries;

endmodule
