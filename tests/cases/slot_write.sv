module slot_write (
    input  logic         clk,
    input  logic         valid,
    input  logic [3:0]   slot,
    input  logic [19:0]  row,
    output logic [319:0] rows
);

    // same shape as queue_row of wbh_scan_sched
    always_ff @(posedge clk) begin
        if (valid) begin
            rows[20*slot +: 20] <= row;
        end
    end

endmodule
