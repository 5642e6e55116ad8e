module wbh_bank (
    input  logic        clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic        read_accept,
    output logic [63:0] read_data
);

    logic       access;
    logic [7:0] address;

    // an update write takes the cycle and the lane keeps its read for the next one
    assign read_accept = read_enable & ~write_enable;
    assign access = write_enable | read_enable;
    assign address = write_enable ? write_address : read_address;

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (access)
    );

endmodule
