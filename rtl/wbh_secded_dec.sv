module wbh_secded_dec (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [63:0] fixed_data,
    output logic        corrected,
    output logic        uncorrectable
);

    logic [7:0]  recoded;
    logic [7:0]  syndrome;
    logic [7:0]  column [64];
    logic [63:0] flip;
    logic        check_bit_error;

    wbh_secded_enc u_recode (
        .data  (data),
        .check (recoded)
    );

    assign syndrome = recoded ^ check;

    // the columns are read back from the encoder so that the code is written once
    for (genvar i = 0; i < 64; i++) begin : g_column
        wbh_secded_enc u_column (
            .data  (64'd1 << i),
            .check (column[i])
        );

        assign flip[i] = syndrome == column[i];
    end

    always_comb begin
        check_bit_error = 1'b0;
        for (int r = 0; r < 8; r++) begin
            check_bit_error = check_bit_error | (syndrome == 8'(1 << r));
        end
    end

    assign fixed_data = data ^ flip;
    assign corrected = (|flip) | check_bit_error;
    assign uncorrectable = (|syndrome) & ~corrected;

endmodule
