module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [128];
    logic [63:0] fault_mask;
    int          fault_slot;
    int          fault_bit;
    string       path;

    // fault hook for the address and state store: +state_fault_slot=N +state_fault_bit=B
    // flips bit B of every word written to slot N, in the instance under u_state only
    initial begin
        fault_mask = '0;
        fault_slot = -1;
        path = $sformatf("%m");
        if (path.len() >= 13 && path.substr(path.len() - 13, path.len() - 1) == "u_state.u_ram") begin
            if ($value$plusargs("state_fault_slot=%d", fault_slot) && $value$plusargs("state_fault_bit=%d", fault_bit)) begin
                fault_mask = 64'd1 << fault_bit;
            end
        end
    end

    // a write replaces the word and returns the old one, an idle cycle holds rd_out
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= (int'(addr_in) == fault_slot) ? (wd_in ^ fault_mask) : wd_in;
            end
            rd_out <= memory[addr_in];
        end
    end

endmodule
