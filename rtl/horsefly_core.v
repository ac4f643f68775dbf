module horsefly_core #(
    parameter LANES = 4
) (
    input  wire       core_clk,
    input  wire       port_clk,
    input  wire       rst_n,
    input  wire       slot_sync,
    input  wire [7:0] rx_data,
    input  wire       rx_valid,
    input  wire       rx_frame,
    input  wire       sb_ready,
    input  wire       spi_sck,
    input  wire       spi_csn,
    input  wire       spi_mosi,
    input  wire [7:0] scan_in,
    input  wire       scan_en,
    input  wire       test_mode,
    output wire [3:0] sb_data,
    output wire       sb_valid,
    output wire       sb_slot,
    output wire       spi_miso,
    output wire       irq,
    output wire [7:0] scan_out
);

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // resets
    wire core_rst_n;
    wire port_rst_n;
    wire dp_rst_n;
    wire pp_rst_n;
    wire dp_soft;
    wire port_soft;
    wire bist_hold;

    reset_ctrl u_reset_ctrl (
        .core_clk   (core_clk),
        .port_clk   (port_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .dp_soft    (dp_soft),
        .bist_hold  (bist_hold),
        .port_soft  (port_soft),
        .core_rst_n (core_rst_n),
        .port_rst_n (port_rst_n),
        .dp_rst_n   (dp_rst_n),
        .pp_rst_n   (pp_rst_n)
    );

    // board port in and ingress crossing
    wire        in_wr_en;
    wire [49:0] in_wr_data;
    wire        in_wr_full;
    wire        in_wr_down;
    wire        in_rd_en;
    wire [49:0] in_rd_data;
    wire        in_rd_empty;
    wire        in_rd_down;
    wire [15:0] frame_errors_gray;
    wire [15:0] rx_dropped_gray;

    port_ingress u_port_ingress (
        .port_clk          (port_clk),
        .pp_rst_n          (pp_rst_n),
        .port_rst_n        (port_rst_n),
        .rx_data           (rx_data),
        .rx_valid          (rx_valid),
        .rx_frame          (rx_frame),
        .slot_sync         (slot_sync),
        .fifo_wr_en        (in_wr_en),
        .fifo_wr_data      (in_wr_data),
        .fifo_wr_full      (in_wr_full),
        .fifo_wr_down      (in_wr_down),
        .frame_errors_gray (frame_errors_gray),
        .rx_dropped_gray   (rx_dropped_gray)
    );

    cdc_fifo #(
        .WIDTH     (50),
        .ADDR_BITS (4)
    ) u_ingress_fifo (
        .wr_clk   (port_clk),
        .wr_rst_n (pp_rst_n),
        .wr_en    (in_wr_en),
        .wr_data  (in_wr_data),
        .wr_full  (in_wr_full),
        .wr_down  (in_wr_down),
        .rd_clk   (core_clk),
        .rd_rst_n (dp_rst_n),
        .rd_en    (in_rd_en),
        .rd_data  (in_rd_data),
        .rd_empty (in_rd_empty),
        .rd_down  (in_rd_down)
    );

    // 16 more records for those that arrive while two cut instants are
    // completed. They are held in core_clk because port_clk flops in a deeper
    // crossing FIFO would no longer fit two scan chains.
    wire        queue_rd_en;
    wire [49:0] queue_rd_data;
    wire        queue_rd_empty;

    ingress_queue #(
        .WIDTH     (50),
        .ADDR_BITS (4)
    ) u_ingress_queue (
        .clk          (core_clk),
        .rst_n        (dp_rst_n),
        .down         (in_rd_down),
        .source_rd_en (in_rd_en),
        .source_data  (in_rd_data),
        .source_empty (in_rd_empty),
        .rd_en        (queue_rd_en),
        .rd_data      (queue_rd_data),
        .rd_empty     (queue_rd_empty)
    );

    // sample windows
    wire [2:0]     win_men;
    wire [2:0]     win_wen;
    wire [2:0]     win_ren;
    wire [3*9-1:0] win_addr;
    wire [3*64-1:0] win_din;
    wire [3*64-1:0] win_dout;

    wire        trk_win_req;
    wire [1:0]  trk_win_bank;
    wire [8:0]  trk_win_addr;
    wire [63:0] trk_win_data;

    wire        pf_valid;
    wire        pf_ready;
    wire [6:0]  pf_channel;
    wire [3:0]  pf_instant;
    wire [47:0] pf_data;
    wire        pf_zero;
    wire        pf_done;
    wire        init_req;
    wire        window_cleared;

    prefilter u_prefilter (
        .clk          (core_clk),
        .dp_rst_n     (dp_rst_n),
        .clear_req    (init_req),
        .clear_done   (window_cleared),
        .pf_valid     (pf_valid),
        .pf_ready     (pf_ready),
        .pf_channel   (pf_channel),
        .pf_instant   (pf_instant),
        .pf_data      (pf_data),
        .pf_zero      (pf_zero),
        .pf_done      (pf_done),
        .trk_win_req  (trk_win_req),
        .trk_win_bank (trk_win_bank),
        .trk_win_addr (trk_win_addr),
        .trk_win_data (trk_win_data),
        .win_men      (win_men),
        .win_wen      (win_wen),
        .win_ren      (win_ren),
        .win_addr     (win_addr),
        .win_din      (win_din),
        .win_dout     (win_dout)
    );

    // scheduler
    wire [95:0] channel_mode;
    wire        init_done;
    wire        detector_init_done;
    wire        restart;
    wire        init_busy;
    wire        synced;
    wire [15:0] round_count;
    wire [15:0] symbol_cycles;

    wire        job_valid;
    wire        job_ready;
    wire [6:0]  job_channel;
    wire        job_first;
    wire        job_odd;
    wire        job_parity;
    wire        job_monitor;
    wire [15:0] job_round;
    wire [3:0]  job_base;
    wire        job_emit_valid;
    wire        job_emit_same_slot;
    wire        job_emit_slot_start;

    // restart writes of the detector and the window clear run side by side
    assign init_done = detector_init_done & window_cleared;

    scheduler u_scheduler (
        .clk                 (core_clk),
        .dp_rst_n            (dp_rst_n),
        .fifo_rd_en          (queue_rd_en),
        .fifo_rd_data        (queue_rd_data),
        .fifo_rd_empty       (queue_rd_empty),
        .fifo_rd_down        (in_rd_down),
        .pf_valid            (pf_valid),
        .pf_ready            (pf_ready),
        .pf_channel          (pf_channel),
        .pf_instant          (pf_instant),
        .pf_data             (pf_data),
        .pf_zero             (pf_zero),
        .pf_done             (pf_done),
        .channel_mode        (channel_mode),
        .init_req            (init_req),
        .init_done           (init_done),
        .restart             (restart),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_channel         (job_channel),
        .job_first           (job_first),
        .job_odd             (job_odd),
        .job_parity          (job_parity),
        .job_monitor         (job_monitor),
        .job_round           (job_round),
        .job_base            (job_base),
        .job_emit_valid      (job_emit_valid),
        .job_emit_same_slot  (job_emit_same_slot),
        .job_emit_slot_start (job_emit_slot_start),
        .init_busy           (init_busy),
        .synced              (synced),
        .round_count         (round_count),
        .symbol_cycles       (symbol_cycles)
    );

    // detector
    wire        ctx_men;
    wire        ctx_wen;
    wire        ctx_ren;
    wire [8:0]  ctx_addr;
    wire [63:0] ctx_din;
    wire [63:0] ctx_bm;
    wire [63:0] ctx_dout;
    wire [1:0]  srv_men;
    wire [1:0]  srv_wen;
    wire [1:0]  srv_ren;
    wire [17:0] srv_addr;
    wire [127:0] srv_din;
    wire [127:0] srv_bm;
    wire [127:0] srv_dout;

    wire        sbw_valid;
    wire [6:0]  sbw_channel;
    wire [7:0]  sbw_byte;
    wire        sbw_slot;

    detector #(
        .LANES (LANES)
    ) u_detector (
        .clk                 (core_clk),
        .dp_rst_n            (dp_rst_n),
        .scan_en             (scan_en),
        .init_req            (init_req),
        .init_done           (detector_init_done),
        .job_valid           (job_valid),
        .job_ready           (job_ready),
        .job_channel         (job_channel),
        .job_first           (job_first),
        .job_odd             (job_odd),
        .job_parity          (job_parity),
        .job_monitor         (job_monitor),
        .job_round           (job_round),
        .job_base            (job_base),
        .job_emit_valid      (job_emit_valid),
        .job_emit_same_slot  (job_emit_same_slot),
        .job_emit_slot_start (job_emit_slot_start),
        .trk_win_req         (trk_win_req),
        .trk_win_bank        (trk_win_bank),
        .trk_win_addr        (trk_win_addr),
        .trk_win_data        (trk_win_data),
        .ctx_men             (ctx_men),
        .ctx_wen             (ctx_wen),
        .ctx_ren             (ctx_ren),
        .ctx_addr            (ctx_addr),
        .ctx_din             (ctx_din),
        .ctx_bm              (ctx_bm),
        .ctx_dout            (ctx_dout),
        .srv_men             (srv_men),
        .srv_wen             (srv_wen),
        .srv_ren             (srv_ren),
        .srv_addr            (srv_addr),
        .srv_din             (srv_din),
        .srv_bm              (srv_bm),
        .srv_dout            (srv_dout),
        .sbw_valid           (sbw_valid),
        .sbw_channel         (sbw_channel),
        .sbw_byte            (sbw_byte),
        .sbw_slot            (sbw_slot)
    );

    // soft-bit FIFO and egress crossing
    wire [1:0]  sbf_men;
    wire [1:0]  sbf_wen;
    wire [1:0]  sbf_ren;
    wire [17:0] sbf_addr;
    wire [63:0] sbf_din;
    wire [63:0] sbf_bm;
    wire [63:0] sbf_dout;

    wire        eg_wr_en;
    wire [33:0] eg_wr_data;
    wire        eg_wr_full;
    wire        eg_wr_down;
    wire        eg_rd_en;
    wire [33:0] eg_rd_data;
    wire        eg_rd_empty;
    wire        eg_rd_down;
    wire        overflow_round;

    softbit_fifo u_softbit_fifo (
        .clk            (core_clk),
        .dp_rst_n       (dp_rst_n),
        .restart        (restart),
        .sbw_valid      (sbw_valid),
        .sbw_channel    (sbw_channel),
        .sbw_byte       (sbw_byte),
        .sbw_slot       (sbw_slot),
        .mem_men        (sbf_men),
        .mem_wen        (sbf_wen),
        .mem_ren        (sbf_ren),
        .mem_addr       (sbf_addr),
        .mem_din        (sbf_din),
        .mem_bm         (sbf_bm),
        .mem_dout       (sbf_dout),
        .eg_wr_en       (eg_wr_en),
        .eg_wr_data     (eg_wr_data),
        .eg_wr_full     (eg_wr_full),
        .eg_wr_down     (eg_wr_down),
        .overflow_round (overflow_round)
    );

    cdc_fifo #(
        .WIDTH     (34),
        .ADDR_BITS (2)
    ) u_egress_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (dp_rst_n),
        .wr_en    (eg_wr_en),
        .wr_data  (eg_wr_data),
        .wr_full  (eg_wr_full),
        .wr_down  (eg_wr_down),
        .rd_clk   (port_clk),
        .rd_rst_n (pp_rst_n),
        .rd_en    (eg_rd_en),
        .rd_data  (eg_rd_data),
        .rd_empty (eg_rd_empty),
        .rd_down  (eg_rd_down)
    );

    port_egress u_port_egress (
        .port_clk    (port_clk),
        .pp_rst_n    (pp_rst_n),
        .fifo_rd_en    (eg_rd_en),
        .fifo_rd_data  (eg_rd_data),
        .fifo_rd_empty (eg_rd_empty),
        .fifo_rd_down  (eg_rd_down),
        .sb_data     (sb_data),
        .sb_valid    (sb_valid),
        .sb_slot     (sb_slot),
        .sb_ready    (sb_ready)
    );

    // SPI and registers
    wire        spi_req_toggle;
    wire        spi_req_write;
    wire [6:0]  spi_req_addr;
    wire [15:0] spi_req_wdata;
    wire        spi_ack_toggle;
    wire [15:0] spi_rdata;

    spi_target u_spi_target (
        .spi_sck    (spi_sck),
        .spi_csn    (spi_csn),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .req_toggle (spi_req_toggle),
        .req_write  (spi_req_write),
        .req_addr   (spi_req_addr),
        .req_wdata  (spi_req_wdata),
        .ack_toggle (spi_ack_toggle),
        .rdata      (spi_rdata)
    );

    wire       bist_start;
    wire       bist_allowed;
    wire       bist_busy;
    wire       bist_done;
    wire       bist_refused;
    wire [7:0] bist_fail;

    reg_file u_reg_file (
        .clk               (core_clk),
        .core_rst_n        (core_rst_n),
        .req_toggle        (spi_req_toggle),
        .req_write         (spi_req_write),
        .req_addr          (spi_req_addr),
        .req_wdata         (spi_req_wdata),
        .ack_toggle        (spi_ack_toggle),
        .rdata             (spi_rdata),
        .dp_down           (~dp_rst_n),
        .port_down         (in_rd_down),
        .init_busy         (init_busy),
        .synced            (synced),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_refused      (bist_refused),
        .bist_fail         (bist_fail),
        .frame_errors_gray (frame_errors_gray),
        .rx_dropped_gray   (rx_dropped_gray),
        .overflow_round    (overflow_round),
        .round_count       (round_count),
        .symbol_cycles     (symbol_cycles),
        .dp_soft           (dp_soft),
        .port_soft         (port_soft),
        .bist_start        (bist_start),
        .bist_allowed      (bist_allowed),
        .channel_mode      (channel_mode),
        .irq               (irq)
    );

    // memory BIST
    wire        mb_en;
    wire        mb_men;
    wire        mb_wen;
    wire        mb_ren;
    wire [8:0]  mb_addr;
    wire        mb_data;
    wire        mb_check;
    wire        mb_expect;
    wire [7:0]  mb_mismatch;

    mbist_ctrl u_mbist_ctrl (
        .clk       (core_clk),
        .core_rst_n (core_rst_n),
        .scan_en   (scan_en),
        .start     (bist_start),
        .allowed   (bist_allowed),
        .bist_hold (bist_hold),
        .busy      (bist_busy),
        .done      (bist_done),
        .refused   (bist_refused),
        .fail      (bist_fail),
        .mismatch  (mb_mismatch),
        .bist_en   (mb_en),
        .bist_men  (mb_men),
        .bist_wen  (mb_wen),
        .bist_ren  (mb_ren),
        .bist_addr (mb_addr),
        .bist_data (mb_data),
        .check     (mb_check),
        .expect_bit (mb_expect)
    );

    // macros and their BIST comparators
    sram_512x64 u_window0 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (win_men[0]), .wen (win_wen[0]), .ren (win_ren[0]),
        .addr (win_addr[8:0]), .din (win_din[63:0]), .bm ({64{1'b1}}),
        .dout (win_dout[63:0]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x64 u_window1 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (win_men[1]), .wen (win_wen[1]), .ren (win_ren[1]),
        .addr (win_addr[17:9]), .din (win_din[127:64]), .bm ({64{1'b1}}),
        .dout (win_dout[127:64]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x64 u_window2 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (win_men[2]), .wen (win_wen[2]), .ren (win_ren[2]),
        .addr (win_addr[26:18]), .din (win_din[191:128]), .bm ({64{1'b1}}),
        .dout (win_dout[191:128]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x64 u_context (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (ctx_men), .wen (ctx_wen), .ren (ctx_ren),
        .addr (ctx_addr), .din (ctx_din), .bm (ctx_bm),
        .dout (ctx_dout),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x64 u_survivor0 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (srv_men[0]), .wen (srv_wen[0]), .ren (srv_ren[0]),
        .addr (srv_addr[8:0]), .din (srv_din[63:0]), .bm (srv_bm[63:0]),
        .dout (srv_dout[63:0]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x64 u_survivor1 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (srv_men[1]), .wen (srv_wen[1]), .ren (srv_ren[1]),
        .addr (srv_addr[17:9]), .din (srv_din[127:64]), .bm (srv_bm[127:64]),
        .dout (srv_dout[127:64]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x32 u_softbit0 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (sbf_men[0]), .wen (sbf_wen[0]), .ren (sbf_ren[0]),
        .addr (sbf_addr[8:0]), .din (sbf_din[31:0]), .bm (sbf_bm[31:0]),
        .dout (sbf_dout[31:0]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    sram_512x32 u_softbit1 (
        .clk (core_clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
        .men (sbf_men[1]), .wen (sbf_wen[1]), .ren (sbf_ren[1]),
        .addr (sbf_addr[17:9]), .din (sbf_din[63:32]), .bm (sbf_bm[63:32]),
        .dout (sbf_dout[63:32]),
        .bist_en (mb_en), .bist_men (mb_men), .bist_wen (mb_wen), .bist_ren (mb_ren),
        .bist_addr (mb_addr), .bist_data (mb_data)
    );

    mbist_collar #(.WIDTH(64)) u_collar_window0 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (win_dout[63:0]), .mismatch (mb_mismatch[0])
    );

    mbist_collar #(.WIDTH(64)) u_collar_window1 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (win_dout[127:64]), .mismatch (mb_mismatch[1])
    );

    mbist_collar #(.WIDTH(64)) u_collar_window2 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (win_dout[191:128]), .mismatch (mb_mismatch[2])
    );

    mbist_collar #(.WIDTH(64)) u_collar_context (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (ctx_dout), .mismatch (mb_mismatch[3])
    );

    mbist_collar #(.WIDTH(64)) u_collar_survivor0 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (srv_dout[63:0]), .mismatch (mb_mismatch[4])
    );

    mbist_collar #(.WIDTH(64)) u_collar_survivor1 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (srv_dout[127:64]), .mismatch (mb_mismatch[5])
    );

    mbist_collar #(.WIDTH(32)) u_collar_softbit0 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (sbf_dout[31:0]), .mismatch (mb_mismatch[6])
    );

    mbist_collar #(.WIDTH(32)) u_collar_softbit1 (
        .clk (core_clk), .check (mb_check), .expect_bit (mb_expect),
        .dout (sbf_dout[63:32]), .mismatch (mb_mismatch[7])
    );

endmodule
