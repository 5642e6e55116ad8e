module slot_write_tb;

    logic         clk = 1'b0;
    logic         valid = 1'b0;
    logic [3:0]   slot = '0;
    logic [19:0]  row = '0;
    logic [319:0] rows;
    int           lost = 0;

    slot_write dut (.*);

    always #1 clk = ~clk;

    function automatic logic [19:0] expected(int index);
        return 20'h5a5a0 + 20'(index);
    endfunction

    initial begin
        // one row into each slot
        for (int index = 0; index < 16; index++) begin
            @(negedge clk);
            valid = 1'b1;
            slot = 4'(index);
            row = expected(index);
        end
        @(negedge clk);
        valid = 1'b0;

        // read every slot back
        for (int index = 0; index < 16; index++) begin
            if (rows[20*index +: 20] !== expected(index)) begin
                $display("slot %0d holds %05h, expected %05h", index, rows[20*index +: 20], expected(index));
                lost++;
            end
        end

        if (lost == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d of 16 rows lost", lost);
        end
        $finish;
    end

endmodule
