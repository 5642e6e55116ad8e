module wbh_secded_enc (
    input  logic [63:0] data,
    output logic [7:0]  check
);

endmodule
