module wbh_ahb_regs #(
    parameter int LANES = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        ahb_hsel,
    input  logic [11:2] ahb_haddr,
    input  logic [1:1]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [0:0]  ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    input  logic        bus_ready,
    output logic        bus_start,
    output logic        bus_write,
    output logic [3:0]  bus_addr,
    output logic        bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata
);

    localparam logic [31:0] ID_VALUE = {16'h5748, 8'h01, 8'(LANES)};
    localparam logic [3:0] LAST_CORE_WORD = 4'd10;

    logic        accept;
    logic        take_core;
    logic        taken;
    logic        clear;
    logic        low_page;
    logic        id_word;
    logic        core_word;
    logic        core_waiting;
    logic        core_started;
    logic        pending_write;
    logic [3:0]  pending_addr;
    logic        ready;
    logic [31:0] rdata;

    // address phase
    assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign low_page = ahb_haddr[11:6] == 6'd0;
    assign id_word = low_page & (ahb_haddr[5:2] == 4'd0);
    assign core_word = low_page & (ahb_haddr[5:2] != 4'd0) & (ahb_haddr[5:2] <= LAST_CORE_WORD);

    assign take_core = accept & core_word;

    // The manager leaves reset at the pin, while this side's reset is held for
    // two more edges. A core access taken then is kept over the last reset edge
    // and served after it.
    always_ff @(posedge clk) begin
        taken <= take_core;
    end

    assign clear = rst & ~taken;

    always_ff @(posedge clk) begin
        if (take_core) begin
            core_waiting <= 1'b1;
            core_started <= 1'b0;
        end else if (clear | bus_done) begin
            core_waiting <= 1'b0;
            core_started <= 1'b0;
        end else if (bus_start) begin
            core_started <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (take_core) begin
            pending_write <= ahb_hwrite;
            pending_addr <= ahb_haddr[5:2];
        end
    end

    // data phase
    always_ff @(posedge clk) begin
        if (take_core) begin
            ready <= 1'b0;
        end else if (clear | bus_done) begin
            ready <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (accept & ~core_word) begin
            rdata <= (id_word & ~ahb_hwrite) ? ID_VALUE : 32'd0;
        end else if (bus_done) begin
            rdata <= bus_rdata;
        end
    end

    // write data is valid in the data phase, so the crossing starts there
    assign bus_start = core_waiting & ~core_started & bus_ready & ~rst;
    assign bus_write = pending_write;
    assign bus_addr = pending_addr;
    assign bus_wdata = ahb_hwdata[0];

    assign ahb_hrdata = rdata;
    assign ahb_hreadyout = ready;
    assign ahb_hresp = 1'b0;

endmodule
