module wbh_secded_dec (
    input  logic [63:0] data,
    input  logic [7:0]  check,
    output logic [63:0] fixed_data,
    output logic        corrected,
    output logic        uncorrectable
);

endmodule
