module wbh_reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    output logic rst,
    output logic rst_early
);

    logic first;
    logic early;
    logic main;

    // no reset of their own: these flops make the reset and stay out of the scan chains
    always_ff @(posedge clk) begin
        first <= ~rst_n_pin;
        early <= first;
        main <= early;
    end

    // the early stage rises one cycle ahead of the main stage and is held until the main stage falls
    assign rst_early = early | main;
    assign rst = main;

endmodule
