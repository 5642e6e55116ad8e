module wbh #(
    parameter int LANES = 32,
`ifdef WBH_PORT_REGISTERS
    parameter bit PORT_REGISTERS = 1'b1,
`else
    parameter bit PORT_REGISTERS = 1'b0,
`endif
    localparam int BANKS = 32 / LANES
) (
    input  logic          core_clk,
    input  logic          fab_clk,
    input  logic          core_rst_n,
    input  logic          fab_rst_n,
    input  logic          scan_en,
    input  logic [15:0]   scan_in,
    output logic [15:0]   scan_out,
    input  logic          orn_valid,
    input  logic [19:0]   orn_row,
    output logic          orn_ready,
    input  logic          llc_rsp_valid,
    input  logic [5:0]    llc_rsp_id,
    input  logic          llc_rsp_dirty,
    input  logic [511:0]  llc_rsp_data,
    input  logic [63:0]   llc_rsp_ecc,
    output logic          prb_valid,
    output logic [26:0]   prb_addr,
    output logic [1:0]    prb_way,
    output logic [5:0]    prb_id,
    input  logic          prb_ready,
    output logic          prb_done_valid,
    output logic [5:0]    prb_done_id,
    output logic          prb_done_written,
    input  logic          snp_valid,
    input  logic [1:0]    snp_type,
    input  logic [26:0]   snp_addr,
    input  logic [3:0]    upd_valid,
    input  logic [43:0]   upd_index,
    input  logic [255:0]  upd_word,
    output logic          wq_valid,
    output logic [26:0]   wq_addr,
    output logic [511:0]  wq_data,
    output logic [63:0]   wq_ecc,
    output logic          wq_poison,
    input  logic          wq_credit_return,
    input  logic          ahb_hsel,
    input  logic [11:0]   ahb_haddr,
    input  logic [1:0]    ahb_htrans,
    input  logic          ahb_hwrite,
    input  logic [2:0]    ahb_hsize,
    input  logic [31:0]   ahb_hwdata,
    input  logic          ahb_hready,
    output logic [31:0]   ahb_hrdata,
    output logic          ahb_hreadyout,
    output logic          ahb_hresp
);

    logic                core_rst;
    logic                core_rst_early;
    logic                fab_rst;

    logic                cfg_enable;
    logic                ev_row;
    logic                ev_probe;
    logic                ev_line;
    logic                ev_squash;
    logic                ev_drop;
    logic [3:0]          ev_ecc_corrected;
    logic [3:0]          ev_ecc_uncorrectable;
    logic [7:0]          credits;
    logic [4:0]          st_rows;
    logic [6:0]          st_entries;
    logic                st_walk_done;

    logic                clear_valid;
    logic [7:0]          clear_address;
    logic [31:0]         bank_write;
    logic [31:0]         slice_address;
    logic [255:0]        slice_data;
    logic [255:0]        bank_write_address;
    logic [2047:0]       bank_write_data;
    logic [31:0]         bank_read_enable;
    logic [255:0]        bank_read_address;
    logic [31:0]         bank_read_accept;
    logic [2047:0]       bank_read_data;

    logic                bcast_valid;
    logic [3:0]          bcast_slot;
    logic [7:0]          bcast_word;
    logic [11:0]         bcast_tag;
    logic [LANES*8-1:0]  lane_read_address;
    logic [31:0]         report_valid;
    logic [LANES*4-1:0]  report_slot;
    logic [LANES*4-1:0]  report_hit;
    logic [LANES*8-1:0]  report_column;
    logic [15:0]         row_free;
    logic [319:0]        queue_row;

    logic                pick_valid;
    logic [26:0]         pick_addr;
    logic [1:0]          pick_way;
    logic                pick_take;

    logic                alloc_valid;
    logic [5:0]          alloc_id;
    logic [26:0]         alloc_addr;
    logic                free_valid;
    logic [5:0]          free_id;
    logic [63:0]         entry_live;
    logic [63:0]         entry_squash;
    logic [1727:0]       entry_addr;
    logic                snoop_squash;
    logic [26:0]         snoop_addr;
    logic                end_rsp_valid;
    logic [5:0]          end_rsp_id;
    logic                end_out_valid;
    logic [5:0]          end_out_id;
    logic [63:0]         done_pending;
    logic                release_valid;

    logic                bus_ready;
    logic                bus_start;
    logic                bus_write;
    logic [3:0]          bus_addr;
    logic                bus_wdata;
    logic                bus_done;
    logic [31:0]         bus_rdata;
    logic                reg_valid;
    logic                reg_write;
    logic [3:0]          reg_addr;
    logic                reg_wdata;
    logic [31:0]         reg_rdata;

    // scan chains are stitched in layout
    assign scan_out = '0;

    // resets
    wbh_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .rst       (core_rst),
        .rst_early (core_rst_early)
    );

    wbh_reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n_pin (fab_rst_n),
        .rst       (fab_rst),
        .rst_early ()
    );

    // set-state updates and the clearing walk
    wbh_update_in u_update_in (
        .clk           (core_clk),
        .rst           (core_rst),
        .upd_valid     (upd_valid),
        .upd_index     (upd_index),
        .upd_word      (upd_word),
        .clear_valid   (clear_valid),
        .clear_address (clear_address),
        .bank_write    (bank_write),
        .bank_address  (slice_address),
        .bank_data     (slice_data)
    );

    // scan scheduler
    wbh_scan_sched #(
        .LANES          (LANES),
        .PORT_REGISTERS (PORT_REGISTERS)
    ) u_scan_sched (
        .clk           (core_clk),
        .rst           (core_rst),
        .rst_early     (core_rst_early),
        .cfg_enable    (cfg_enable),
        .orn_valid     (orn_valid),
        .orn_row       (orn_row),
        .orn_ready     (orn_ready),
        .clear_valid   (clear_valid),
        .clear_address (clear_address),
        .bank_write    (bank_write),
        .bcast_valid   (bcast_valid),
        .bcast_slot    (bcast_slot),
        .bcast_word    (bcast_word),
        .bcast_tag     (bcast_tag),
        .row_free      (row_free),
        .queue_row     (queue_row),
        .ev_row        (ev_row),
        .st_rows       (st_rows),
        .st_walk_done  (st_walk_done)
    );

    // scan lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        wbh_scan_lane #(
            .LANES (LANES)
        ) u_lane (
            .clk               (core_clk),
            .rst               (core_rst),
            .scan_en           (scan_en),
            .bcast_valid       (bcast_valid),
            .bcast_slot        (bcast_slot),
            .bcast_word        (bcast_word),
            .bcast_tag         (bcast_tag),
            .bank_read_enable  (bank_read_enable[BANKS*lane +: BANKS]),
            .bank_read_address (lane_read_address[8*lane +: 8]),
            .bank_read_accept  (bank_read_accept[BANKS*lane +: BANKS]),
            .bank_read_data    (bank_read_data[64*BANKS*lane +: 64*BANKS]),
            .report_valid      (report_valid[BANKS*lane +: BANKS]),
            .report_slot       (report_slot[4*lane +: 4]),
            .report_hit        (report_hit[4*lane +: 4]),
            .report_column     (report_column[8*lane +: 8])
        );
    end

    // bank n takes the update of slice n % 4 and the read of lane n / BANKS
    for (genvar bank = 0; bank < 32; bank++) begin : g_bank_port
        assign bank_write_address[8*bank +: 8] = slice_address[8*(bank%4) +: 8];
        assign bank_write_data[64*bank +: 64] = slice_data[64*(bank%4) +: 64];
        assign bank_read_address[8*bank +: 8] = lane_read_address[8*(bank/BANKS) +: 8];
    end

    // set-state banks
    wbh_bank u_bank_0 (
        .clk           (core_clk),
        .write_enable  (bank_write[0]),
        .write_address (bank_write_address[7:0]),
        .write_data    (bank_write_data[63:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[7:0]),
        .read_accept   (bank_read_accept[0]),
        .read_data     (bank_read_data[63:0])
    );

    wbh_bank u_bank_1 (
        .clk           (core_clk),
        .write_enable  (bank_write[1]),
        .write_address (bank_write_address[15:8]),
        .write_data    (bank_write_data[127:64]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[15:8]),
        .read_accept   (bank_read_accept[1]),
        .read_data     (bank_read_data[127:64])
    );

    wbh_bank u_bank_2 (
        .clk           (core_clk),
        .write_enable  (bank_write[2]),
        .write_address (bank_write_address[23:16]),
        .write_data    (bank_write_data[191:128]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[23:16]),
        .read_accept   (bank_read_accept[2]),
        .read_data     (bank_read_data[191:128])
    );

    wbh_bank u_bank_3 (
        .clk           (core_clk),
        .write_enable  (bank_write[3]),
        .write_address (bank_write_address[31:24]),
        .write_data    (bank_write_data[255:192]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[31:24]),
        .read_accept   (bank_read_accept[3]),
        .read_data     (bank_read_data[255:192])
    );

    wbh_bank u_bank_4 (
        .clk           (core_clk),
        .write_enable  (bank_write[4]),
        .write_address (bank_write_address[39:32]),
        .write_data    (bank_write_data[319:256]),
        .read_enable   (bank_read_enable[4]),
        .read_address  (bank_read_address[39:32]),
        .read_accept   (bank_read_accept[4]),
        .read_data     (bank_read_data[319:256])
    );

    wbh_bank u_bank_5 (
        .clk           (core_clk),
        .write_enable  (bank_write[5]),
        .write_address (bank_write_address[47:40]),
        .write_data    (bank_write_data[383:320]),
        .read_enable   (bank_read_enable[5]),
        .read_address  (bank_read_address[47:40]),
        .read_accept   (bank_read_accept[5]),
        .read_data     (bank_read_data[383:320])
    );

    wbh_bank u_bank_6 (
        .clk           (core_clk),
        .write_enable  (bank_write[6]),
        .write_address (bank_write_address[55:48]),
        .write_data    (bank_write_data[447:384]),
        .read_enable   (bank_read_enable[6]),
        .read_address  (bank_read_address[55:48]),
        .read_accept   (bank_read_accept[6]),
        .read_data     (bank_read_data[447:384])
    );

    wbh_bank u_bank_7 (
        .clk           (core_clk),
        .write_enable  (bank_write[7]),
        .write_address (bank_write_address[63:56]),
        .write_data    (bank_write_data[511:448]),
        .read_enable   (bank_read_enable[7]),
        .read_address  (bank_read_address[63:56]),
        .read_accept   (bank_read_accept[7]),
        .read_data     (bank_read_data[511:448])
    );

    wbh_bank u_bank_8 (
        .clk           (core_clk),
        .write_enable  (bank_write[8]),
        .write_address (bank_write_address[71:64]),
        .write_data    (bank_write_data[575:512]),
        .read_enable   (bank_read_enable[8]),
        .read_address  (bank_read_address[71:64]),
        .read_accept   (bank_read_accept[8]),
        .read_data     (bank_read_data[575:512])
    );

    wbh_bank u_bank_9 (
        .clk           (core_clk),
        .write_enable  (bank_write[9]),
        .write_address (bank_write_address[79:72]),
        .write_data    (bank_write_data[639:576]),
        .read_enable   (bank_read_enable[9]),
        .read_address  (bank_read_address[79:72]),
        .read_accept   (bank_read_accept[9]),
        .read_data     (bank_read_data[639:576])
    );

    wbh_bank u_bank_10 (
        .clk           (core_clk),
        .write_enable  (bank_write[10]),
        .write_address (bank_write_address[87:80]),
        .write_data    (bank_write_data[703:640]),
        .read_enable   (bank_read_enable[10]),
        .read_address  (bank_read_address[87:80]),
        .read_accept   (bank_read_accept[10]),
        .read_data     (bank_read_data[703:640])
    );

    wbh_bank u_bank_11 (
        .clk           (core_clk),
        .write_enable  (bank_write[11]),
        .write_address (bank_write_address[95:88]),
        .write_data    (bank_write_data[767:704]),
        .read_enable   (bank_read_enable[11]),
        .read_address  (bank_read_address[95:88]),
        .read_accept   (bank_read_accept[11]),
        .read_data     (bank_read_data[767:704])
    );

    wbh_bank u_bank_12 (
        .clk           (core_clk),
        .write_enable  (bank_write[12]),
        .write_address (bank_write_address[103:96]),
        .write_data    (bank_write_data[831:768]),
        .read_enable   (bank_read_enable[12]),
        .read_address  (bank_read_address[103:96]),
        .read_accept   (bank_read_accept[12]),
        .read_data     (bank_read_data[831:768])
    );

    wbh_bank u_bank_13 (
        .clk           (core_clk),
        .write_enable  (bank_write[13]),
        .write_address (bank_write_address[111:104]),
        .write_data    (bank_write_data[895:832]),
        .read_enable   (bank_read_enable[13]),
        .read_address  (bank_read_address[111:104]),
        .read_accept   (bank_read_accept[13]),
        .read_data     (bank_read_data[895:832])
    );

    wbh_bank u_bank_14 (
        .clk           (core_clk),
        .write_enable  (bank_write[14]),
        .write_address (bank_write_address[119:112]),
        .write_data    (bank_write_data[959:896]),
        .read_enable   (bank_read_enable[14]),
        .read_address  (bank_read_address[119:112]),
        .read_accept   (bank_read_accept[14]),
        .read_data     (bank_read_data[959:896])
    );

    wbh_bank u_bank_15 (
        .clk           (core_clk),
        .write_enable  (bank_write[15]),
        .write_address (bank_write_address[127:120]),
        .write_data    (bank_write_data[1023:960]),
        .read_enable   (bank_read_enable[15]),
        .read_address  (bank_read_address[127:120]),
        .read_accept   (bank_read_accept[15]),
        .read_data     (bank_read_data[1023:960])
    );

    wbh_bank u_bank_16 (
        .clk           (core_clk),
        .write_enable  (bank_write[16]),
        .write_address (bank_write_address[135:128]),
        .write_data    (bank_write_data[1087:1024]),
        .read_enable   (bank_read_enable[16]),
        .read_address  (bank_read_address[135:128]),
        .read_accept   (bank_read_accept[16]),
        .read_data     (bank_read_data[1087:1024])
    );

    wbh_bank u_bank_17 (
        .clk           (core_clk),
        .write_enable  (bank_write[17]),
        .write_address (bank_write_address[143:136]),
        .write_data    (bank_write_data[1151:1088]),
        .read_enable   (bank_read_enable[17]),
        .read_address  (bank_read_address[143:136]),
        .read_accept   (bank_read_accept[17]),
        .read_data     (bank_read_data[1151:1088])
    );

    wbh_bank u_bank_18 (
        .clk           (core_clk),
        .write_enable  (bank_write[18]),
        .write_address (bank_write_address[151:144]),
        .write_data    (bank_write_data[1215:1152]),
        .read_enable   (bank_read_enable[18]),
        .read_address  (bank_read_address[151:144]),
        .read_accept   (bank_read_accept[18]),
        .read_data     (bank_read_data[1215:1152])
    );

    wbh_bank u_bank_19 (
        .clk           (core_clk),
        .write_enable  (bank_write[19]),
        .write_address (bank_write_address[159:152]),
        .write_data    (bank_write_data[1279:1216]),
        .read_enable   (bank_read_enable[19]),
        .read_address  (bank_read_address[159:152]),
        .read_accept   (bank_read_accept[19]),
        .read_data     (bank_read_data[1279:1216])
    );

    wbh_bank u_bank_20 (
        .clk           (core_clk),
        .write_enable  (bank_write[20]),
        .write_address (bank_write_address[167:160]),
        .write_data    (bank_write_data[1343:1280]),
        .read_enable   (bank_read_enable[20]),
        .read_address  (bank_read_address[167:160]),
        .read_accept   (bank_read_accept[20]),
        .read_data     (bank_read_data[1343:1280])
    );

    wbh_bank u_bank_21 (
        .clk           (core_clk),
        .write_enable  (bank_write[21]),
        .write_address (bank_write_address[175:168]),
        .write_data    (bank_write_data[1407:1344]),
        .read_enable   (bank_read_enable[21]),
        .read_address  (bank_read_address[175:168]),
        .read_accept   (bank_read_accept[21]),
        .read_data     (bank_read_data[1407:1344])
    );

    wbh_bank u_bank_22 (
        .clk           (core_clk),
        .write_enable  (bank_write[22]),
        .write_address (bank_write_address[183:176]),
        .write_data    (bank_write_data[1471:1408]),
        .read_enable   (bank_read_enable[22]),
        .read_address  (bank_read_address[183:176]),
        .read_accept   (bank_read_accept[22]),
        .read_data     (bank_read_data[1471:1408])
    );

    wbh_bank u_bank_23 (
        .clk           (core_clk),
        .write_enable  (bank_write[23]),
        .write_address (bank_write_address[191:184]),
        .write_data    (bank_write_data[1535:1472]),
        .read_enable   (bank_read_enable[23]),
        .read_address  (bank_read_address[191:184]),
        .read_accept   (bank_read_accept[23]),
        .read_data     (bank_read_data[1535:1472])
    );

    wbh_bank u_bank_24 (
        .clk           (core_clk),
        .write_enable  (bank_write[24]),
        .write_address (bank_write_address[199:192]),
        .write_data    (bank_write_data[1599:1536]),
        .read_enable   (bank_read_enable[24]),
        .read_address  (bank_read_address[199:192]),
        .read_accept   (bank_read_accept[24]),
        .read_data     (bank_read_data[1599:1536])
    );

    wbh_bank u_bank_25 (
        .clk           (core_clk),
        .write_enable  (bank_write[25]),
        .write_address (bank_write_address[207:200]),
        .write_data    (bank_write_data[1663:1600]),
        .read_enable   (bank_read_enable[25]),
        .read_address  (bank_read_address[207:200]),
        .read_accept   (bank_read_accept[25]),
        .read_data     (bank_read_data[1663:1600])
    );

    wbh_bank u_bank_26 (
        .clk           (core_clk),
        .write_enable  (bank_write[26]),
        .write_address (bank_write_address[215:208]),
        .write_data    (bank_write_data[1727:1664]),
        .read_enable   (bank_read_enable[26]),
        .read_address  (bank_read_address[215:208]),
        .read_accept   (bank_read_accept[26]),
        .read_data     (bank_read_data[1727:1664])
    );

    wbh_bank u_bank_27 (
        .clk           (core_clk),
        .write_enable  (bank_write[27]),
        .write_address (bank_write_address[223:216]),
        .write_data    (bank_write_data[1791:1728]),
        .read_enable   (bank_read_enable[27]),
        .read_address  (bank_read_address[223:216]),
        .read_accept   (bank_read_accept[27]),
        .read_data     (bank_read_data[1791:1728])
    );

    wbh_bank u_bank_28 (
        .clk           (core_clk),
        .write_enable  (bank_write[28]),
        .write_address (bank_write_address[231:224]),
        .write_data    (bank_write_data[1855:1792]),
        .read_enable   (bank_read_enable[28]),
        .read_address  (bank_read_address[231:224]),
        .read_accept   (bank_read_accept[28]),
        .read_data     (bank_read_data[1855:1792])
    );

    wbh_bank u_bank_29 (
        .clk           (core_clk),
        .write_enable  (bank_write[29]),
        .write_address (bank_write_address[239:232]),
        .write_data    (bank_write_data[1919:1856]),
        .read_enable   (bank_read_enable[29]),
        .read_address  (bank_read_address[239:232]),
        .read_accept   (bank_read_accept[29]),
        .read_data     (bank_read_data[1919:1856])
    );

    wbh_bank u_bank_30 (
        .clk           (core_clk),
        .write_enable  (bank_write[30]),
        .write_address (bank_write_address[247:240]),
        .write_data    (bank_write_data[1983:1920]),
        .read_enable   (bank_read_enable[30]),
        .read_address  (bank_read_address[247:240]),
        .read_accept   (bank_read_accept[30]),
        .read_data     (bank_read_data[1983:1920])
    );

    wbh_bank u_bank_31 (
        .clk           (core_clk),
        .write_enable  (bank_write[31]),
        .write_address (bank_write_address[255:248]),
        .write_data    (bank_write_data[2047:1984]),
        .read_enable   (bank_read_enable[31]),
        .read_address  (bank_read_address[255:248]),
        .read_accept   (bank_read_accept[31]),
        .read_data     (bank_read_data[2047:1984])
    );

    // candidate table
    wbh_candidate #(
        .LANES (LANES)
    ) u_candidate (
        .clk           (core_clk),
        .rst           (core_rst),
        .report_valid  (report_valid),
        .report_slot   (report_slot),
        .report_hit    (report_hit),
        .report_column (report_column),
        .queue_row     (queue_row),
        .row_free      (row_free),
        .pick_valid    (pick_valid),
        .pick_addr     (pick_addr),
        .pick_way      (pick_way),
        .pick_take     (pick_take)
    );

    // probe issue
    wbh_probe_arb u_probe_arb (
        .clk         (core_clk),
        .rst         (core_rst),
        .rst_early   (core_rst_early),
        .cfg_enable  (cfg_enable),
        .credits     (credits),
        .pick_valid  (pick_valid),
        .pick_addr   (pick_addr),
        .pick_way    (pick_way),
        .pick_take   (pick_take),
        .free_valid  (free_valid),
        .free_id     (free_id),
        .alloc_valid (alloc_valid),
        .alloc_id    (alloc_id),
        .alloc_addr  (alloc_addr),
        .prb_ready   (prb_ready),
        .prb_valid   (prb_valid),
        .prb_addr    (prb_addr),
        .prb_way     (prb_way),
        .prb_id      (prb_id),
        .ev_probe    (ev_probe)
    );

    // harvest tracker and snoop check
    wbh_race_tracker u_race_tracker (
        .clk           (core_clk),
        .rst           (core_rst),
        .alloc_valid   (alloc_valid),
        .alloc_id      (alloc_id),
        .alloc_addr    (alloc_addr),
        .free_valid    (free_valid),
        .free_id       (free_id),
        .end_rsp_valid (end_rsp_valid),
        .end_rsp_id    (end_rsp_id),
        .end_out_valid (end_out_valid),
        .end_out_id    (end_out_id),
        .done_pending  (done_pending),
        .release_valid (release_valid),
        .snp_valid     (snp_valid),
        .snp_type      (snp_type),
        .snp_addr      (snp_addr),
        .entry_live    (entry_live),
        .entry_squash  (entry_squash),
        .entry_addr    (entry_addr),
        .snoop_squash  (snoop_squash),
        .snoop_addr    (snoop_addr),
        .st_entries    (st_entries)
    );

    // line returns, buffer and write-queue port
    wbh_harvest_buf #(
        .PORT_REGISTERS (PORT_REGISTERS)
    ) u_harvest_buf (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .rst_early            (core_rst_early),
        .llc_rsp_valid        (llc_rsp_valid),
        .llc_rsp_id           (llc_rsp_id),
        .llc_rsp_dirty        (llc_rsp_dirty),
        .llc_rsp_data         (llc_rsp_data),
        .llc_rsp_ecc          (llc_rsp_ecc),
        .wq_valid             (wq_valid),
        .wq_addr              (wq_addr),
        .wq_data              (wq_data),
        .wq_ecc               (wq_ecc),
        .wq_poison            (wq_poison),
        .wq_credit_return     (wq_credit_return),
        .prb_done_valid       (prb_done_valid),
        .prb_done_id          (prb_done_id),
        .prb_done_written     (prb_done_written),
        .entry_live           (entry_live),
        .entry_squash         (entry_squash),
        .entry_addr           (entry_addr),
        .snoop_squash         (snoop_squash),
        .snoop_addr           (snoop_addr),
        .end_rsp_valid        (end_rsp_valid),
        .end_rsp_id           (end_rsp_id),
        .end_out_valid        (end_out_valid),
        .end_out_id           (end_out_id),
        .done_pending         (done_pending),
        .release_valid        (release_valid),
        .credits              (credits),
        .ev_line              (ev_line),
        .ev_squash            (ev_squash),
        .ev_drop              (ev_drop),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable)
    );

    // registers on the core clock
    wbh_core_regs u_core_regs (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .reg_valid            (reg_valid),
        .reg_write            (reg_write),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .cfg_enable           (cfg_enable),
        .ev_row               (ev_row),
        .ev_probe             (ev_probe),
        .ev_line              (ev_line),
        .ev_squash            (ev_squash),
        .ev_drop              (ev_drop),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .st_credits           (credits),
        .st_rows              (st_rows),
        .st_entries           (st_entries),
        .st_walk_done         (st_walk_done)
    );

    // register access crossing
    wbh_cdc_regbus u_cdc_regbus (
        .fab_clk    (fab_clk),
        .fab_rst    (fab_rst),
        .fab_ready  (bus_ready),
        .fab_start  (bus_start),
        .fab_write  (bus_write),
        .fab_addr   (bus_addr),
        .fab_wdata  (bus_wdata),
        .fab_done   (bus_done),
        .fab_rdata  (bus_rdata),
        .core_clk   (core_clk),
        .core_rst   (core_rst),
        .core_valid (reg_valid),
        .core_write (reg_write),
        .core_addr  (reg_addr),
        .core_wdata (reg_wdata),
        .core_rdata (reg_rdata)
    );

    // AHB-Lite subordinate on the fabric clock
    wbh_ahb_regs #(
        .LANES (LANES)
    ) u_ahb_regs (
        .clk           (fab_clk),
        .rst           (fab_rst),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr[11:2]),
        .ahb_htrans    (ahb_htrans[1]),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hwdata    (ahb_hwdata[0]),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .bus_ready     (bus_ready),
        .bus_start     (bus_start),
        .bus_write     (bus_write),
        .bus_addr      (bus_addr),
        .bus_wdata     (bus_wdata),
        .bus_done      (bus_done),
        .bus_rdata     (bus_rdata)
    );

endmodule
