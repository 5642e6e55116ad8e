`timescale 1ps/1ps

module wbh_reset_x_tb;

    localparam int CORE_HALF_PS = 417;
    localparam int FAB_HALF_PS = 1250;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int FAB_RESET_CYCLES = 8;
    localparam int CORE_CHECK_CYCLES = 1000;
    localparam int FAB_CHECK_CYCLES = 320;
    localparam int CREDITS = 40;

    // clocks
    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;

    always #CORE_HALF_PS core_clk = ~core_clk;

    // the fabric clock starts off the core edges
    initial begin
        #300;
        forever #FAB_HALF_PS fab_clk = ~fab_clk;
    end

    // ports
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;
    logic orn_valid = 1'b0;
    logic [19:0] orn_row = '0;
    wire orn_ready;
    logic llc_rsp_valid = 1'b0;
    logic [5:0] llc_rsp_id = '0;
    logic llc_rsp_dirty = 1'b0;
    logic [511:0] llc_rsp_data = '0;
    logic [63:0] llc_rsp_ecc = '0;
    wire prb_valid;
    wire [26:0] prb_addr;
    wire [1:0] prb_way;
    wire [5:0] prb_id;
    logic prb_ready = 1'b0;
    wire prb_done_valid;
    wire [5:0] prb_done_id;
    wire prb_done_written;
    logic snp_valid = 1'b0;
    logic [1:0] snp_type = '0;
    logic [26:0] snp_addr = '0;
    logic [3:0] upd_valid = '0;
    logic [43:0] upd_index = '0;
    logic [255:0] upd_word = '0;
    wire wq_valid;
    wire [26:0] wq_addr;
    wire [511:0] wq_data;
    wire [63:0] wq_ecc;
    wire wq_poison;
    logic wq_credit_return = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    wire ahb_hready;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    // single subordinate on the bus
    assign ahb_hready = ahb_hreadyout;

    wbh dut (.*);

    // outputs checked every cycle once their reset has ended
    int errors = 0;
    int core_checks = 0;
    int fab_checks = 0;
    bit core_released = 1'b0;
    bit fab_released = 1'b0;

    always @(negedge core_clk) begin
        if (core_released && core_checks < CORE_CHECK_CYCLES) begin
            core_checks++;
            check_known("orn_ready", orn_ready, core_checks);
            check_known("prb_valid", prb_valid, core_checks);
            check_known("prb_done_valid", prb_done_valid, core_checks);
            check_known("wq_valid", wq_valid, core_checks);
        end
    end

    always @(negedge fab_clk) begin
        if (fab_released && fab_checks < FAB_CHECK_CYCLES) begin
            fab_checks++;
            check_known("ahb_hreadyout", ahb_hreadyout, fab_checks);
            check_known("ahb_hresp", ahb_hresp, fab_checks);
        end
    end

    function automatic void check_known(string name, logic value, int cycle);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= 20) begin
                $display("FAIL %s is %b in cycle %0d after its reset", name, value, cycle);
            end
        end
    endfunction

    // resets at their minimum lengths, from an unknown state
    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_released = 1'b1;
    end

    initial begin
        repeat (FAB_RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
        fab_released = 1'b1;
    end

    // credits, then one back for every line handed to the write queue
    int returned = 0;

    always @(negedge core_clk) begin
        if (core_released) begin
            wq_credit_return <= returned < CREDITS || wq_valid === 1'b1;
            if (returned < CREDITS) begin
                returned++;
            end
        end
    end

    // set-state updates that make the notified rows hit, and random ones
    localparam logic [19:0] FIRST_ROW = 20'h3a5c1;
    localparam int ROWS = 6;

    function automatic logic [7:0] set_word(logic [19:0] row);
        return row[7:0] ^ row[15:8] ^ {4'b0000, row[19:16]};
    endfunction

    task automatic update(int bank, logic [7:0] word, logic [63:0] data);
        int slice = bank % 4;
        upd_valid[slice] <= 1'b1;
        upd_index[11*slice +: 11] <= {3'(bank / 4), word};
        upd_word[64*slice +: 64] <= data;
    endtask

    initial begin
        logic [19:0] row;
        wait (orn_ready === 1'b1);
        @(negedge core_clk);
        for (int index = 0; index < ROWS; index++) begin
            row = FIRST_ROW + 20'(index * 7);
            for (int bank = 0; bank < 32; bank += 4) begin
                for (int slice = 0; slice < 4; slice++) begin
                    update(bank + slice, set_word(row), {2'b11, row[19:8], 2'(slice), 48'h0});
                end
                @(negedge core_clk);
                upd_valid <= '0;
            end
        end
        repeat (600) begin
            @(negedge core_clk);
            upd_valid <= 4'($urandom) & 4'($urandom);
            upd_index <= {$urandom, $urandom};
            upd_word <= {8{$urandom}};
        end
        upd_valid <= '0;
    end

    // notifications once the walk and the first updates have ended
    int sent = 0;

    initial begin
        wait (orn_ready === 1'b1);
        repeat (60) @(negedge core_clk);
        while (sent < 2 * ROWS) begin
            orn_valid = $urandom_range(3) != 0;
            orn_row = FIRST_ROW + 20'((sent % ROWS) * 7);
            if (orn_valid && orn_ready === 1'b1) begin
                sent++;
            end
            @(negedge core_clk);
        end
        orn_valid = 1'b0;
    end

    // probes answered four cycles later, dirty or clean
    // A line of zeros with zero check bits is a clean codeword, so the answers raise no error.
    logic [5:0] answer_id [$];
    int answer_time [$];
    int core_cycle = 0;
    int probes = 0;
    int lines = 0;
    int reports = 0;

    always @(negedge core_clk) begin
        core_cycle++;
        prb_ready <= core_released && $urandom_range(4) != 0;
        snp_valid <= core_released && $urandom_range(9) == 0;
        snp_type <= 2'($urandom);
        snp_addr <= {FIRST_ROW + 20'($urandom_range(ROWS - 1) * 7), 7'($urandom)};
        lines += wq_valid === 1'b1;
        reports += prb_done_valid === 1'b1;
        if (prb_valid === 1'b1) begin
            probes++;
            answer_id.push_back(prb_id);
            answer_time.push_back(core_cycle + 4);
        end
        llc_rsp_valid <= 1'b0;
        if (answer_time.size() != 0 && answer_time[0] <= core_cycle) begin
            void'(answer_time.pop_front());
            llc_rsp_valid <= 1'b1;
            llc_rsp_id <= answer_id.pop_front();
            llc_rsp_dirty <= $urandom_range(3) != 0;
        end
    end

    // register accesses on the fabric side
    // hreadyout is sampled 100 ps before the rising edge, because gate outputs change at the edge itself.
    task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] data);
        int waited;
        @(negedge fab_clk);
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= address;
        ahb_hwrite <= write;
        for (int phase = 0; phase < 2; phase++) begin
            waited = 0;
            do begin
                #(FAB_HALF_PS - 100);
                waited++;
                if (ahb_hreadyout === 1'b1) begin
                    break;
                end
                @(negedge fab_clk);
            end while (waited < 200);
            @(negedge fab_clk);
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b00;
            ahb_hwdata <= data;
        end
    endtask

    initial begin
        wait (fab_released);
        repeat (2) @(negedge fab_clk);
        ahb_access(1'b0, 12'h000, 32'h0);
        ahb_access(1'b0, 12'h008, 32'h0);
        ahb_access(1'b1, 12'h004, 32'h1);
        ahb_access(1'b0, 12'h010, 32'h0);
        ahb_access(1'b1, 12'h00c, 32'h1);
        ahb_access(1'b0, 12'h014, 32'h0);
        repeat (80) @(negedge fab_clk);
        ahb_access(1'b0, 12'h014, 32'h0);
        ahb_access(1'b0, 12'h018, 32'h0);
        ahb_access(1'b0, 12'h020, 32'h0);
    end

    // verdict
    initial begin
        wait (core_checks == CORE_CHECK_CYCLES && fab_checks == FAB_CHECK_CYCLES);
        $display("CHECKED orn_ready prb_valid prb_done_valid wq_valid over %0d core_clk cycles", core_checks);
        $display("CHECKED ahb_hreadyout ahb_hresp over %0d fab_clk cycles", fab_checks);
        $display("ACTIVITY notifications %0d probes %0d lines %0d done reports %0d", sent, probes, lines, reports);
        if (errors == 0) begin
            $display("RESET X PASS");
        end else begin
            $display("RESET X FAIL %0d unknown samples", errors);
        end
        $finish;
    end

    initial begin
        #5_000_000;
        $display("RESET X FAIL the run did not finish");
        $finish;
    end

endmodule
