module detector #(
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         dp_rst_n,
    input  wire         scan_en,
    input  wire         init_req,
    output wire         init_done,
    input  wire         job_valid,
    output wire         job_ready,
    input  wire [6:0]   job_channel,
    input  wire         job_first,
    input  wire         job_odd,
    input  wire         job_parity,
    input  wire         job_monitor,
    input  wire [15:0]  job_round,
    input  wire [3:0]   job_base,
    input  wire         job_emit_valid,
    input  wire         job_emit_same_slot,
    input  wire         job_emit_slot_start,
    output wire         trk_win_req,
    output wire [1:0]   trk_win_bank,
    output wire [8:0]   trk_win_addr,
    input  wire [63:0]  trk_win_data,
    output wire         ctx_men,
    output wire         ctx_wen,
    output wire         ctx_ren,
    output wire [8:0]   ctx_addr,
    output wire [63:0]  ctx_din,
    output wire [63:0]  ctx_bm,
    input  wire [63:0]  ctx_dout,
    output wire [1:0]   srv_men,
    output wire [1:0]   srv_wen,
    output wire [1:0]   srv_ren,
    output wire [17:0]  srv_addr,
    output wire [127:0] srv_din,
    output wire [127:0] srv_bm,
    input  wire [127:0] srv_dout,
    output wire         sbw_valid,
    output wire [6:0]   sbw_channel,
    output wire [7:0]   sbw_byte,
    output wire         sbw_slot
);

    localparam PRODUCT_CYCLES = (512 + LANES - 1) / LANES;
    localparam SLOT_CYCLES    = PRODUCT_CYCLES + 24;
    localparam LOOP_WRITE     = SLOT_CYCLES - 4;

    localparam [63:0] LOOP_INIT = 64'h00000020_00000020;
    localparam [63:0] HIGH_HALF = {{32{1'b1}}, 32'd0};
    localparam [63:0] LOW_HALF  = {32'd0, {32{1'b1}}};

    // slot counter, one job per slot
    reg  [7:0] cycle;
    wire       boundary = (cycle == SLOT_CYCLES - 1);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cycle <= 8'd0;
        end else if (boundary) begin
            cycle <= 8'd0;
        end else begin
            cycle <= cycle + 8'd1;
        end
    end

    // restart writes
    reg       init_busy;
    reg       init_finished;
    reg [8:0] init_addr;
    reg [2:0] init_mod5;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            init_busy     <= 1'b0;
            init_finished <= 1'b0;
            init_addr     <= 9'd0;
            init_mod5     <= 3'd0;
        end else if (!init_req) begin
            init_busy     <= 1'b0;
            init_finished <= 1'b0;
            init_addr     <= 9'd0;
            init_mod5     <= 3'd0;
        end else if (!init_busy && !init_finished) begin
            init_busy <= 1'b1;
        end else if (init_busy) begin
            init_addr <= init_addr + 9'd1;
            init_mod5 <= (init_mod5 == 3'd4) ? 3'd0 : (init_mod5 + 3'd1);
            if (init_addr == 9'd511) begin
                init_busy     <= 1'b0;
                init_finished <= 1'b1;
            end
        end
    end

    assign init_done = init_finished;

    wire [63:0] init_ctx_word = ((init_addr < 9'd480) && (init_mod5 == 3'd4)) ? LOOP_INIT : 64'd0;

    // job intake
    assign job_ready = boundary && !init_req && !init_busy;
    wire   accept    = job_valid && job_ready;

    // ring entry t mod 20 = 4 ((t >> 2) mod 5) + t mod 4, with 16 = 1 mod 5
    wire [5:0] digit_sum = {2'd0, job_round[5:2]} + {2'd0, job_round[9:6]} +
                           {2'd0, job_round[13:10]} + {4'd0, job_round[15:14]};
    wire [4:0] fold_sum  = {3'd0, digit_sum[5:4]} + {1'b0, digit_sum[3:0]};
    wire [2:0] round_mod5 = (fold_sum >= 5'd15) ? (fold_sum - 5'd15) :
                            (fold_sum >= 5'd10) ? (fold_sum - 5'd10) :
                            (fold_sum >= 5'd5)  ? (fold_sum - 5'd5)  : fold_sum[2:0];
    wire [4:0] job_ring  = {round_mod5, 2'b00} + {3'd0, job_round[1:0]};

    // symbol index in the slot. The job carries no index, so the round of the
    // latest first symbol is kept, which holds because rounds arrive in order.
    reg  [15:0] slot_round;
    wire [15:0] since_start = job_round - slot_round;
    wire [4:0]  job_symbol  = job_first ? 5'd0 : ((since_start > 16'd31) ? 5'd31 : since_start[4:0]);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            slot_round <= 16'd0;
        end else if (accept && job_first) begin
            slot_round <= job_round;
        end
    end

    // stage valid flags, cleared by a restart
    reg valid1;
    reg valid2;
    reg valid3;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else if (init_req) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else if (boundary) begin
            valid1 <= accept;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    // job fields {slot_start, same_slot, emit_valid, symbol, ring, base, monitor, parity, odd, first, channel}
    localparam JOB_BITS = 28;

    wire [JOB_BITS-1:0] job_in = {job_emit_slot_start, job_emit_same_slot, job_emit_valid, job_symbol,
                                  job_ring, job_base, job_monitor, job_parity, job_odd, job_first,
                                  job_channel};

    reg  [JOB_BITS-1:0] job1;
    reg  [JOB_BITS-1:0] job2;
    reg  [JOB_BITS-1:0] job3;
    wire                stage_clk1;
    wire                stage_clk2;
    wire                stage_clk3;

    clock_gate u_stage_gate1 (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (stage_clk1)
    );

    clock_gate u_stage_gate2 (
        .clk       (clk),
        .enable    (boundary && valid1),
        .scan_en   (scan_en),
        .gated_clk (stage_clk2)
    );

    clock_gate u_stage_gate3 (
        .clk       (clk),
        .enable    (boundary && valid2),
        .scan_en   (scan_en),
        .gated_clk (stage_clk3)
    );

    always @(posedge stage_clk1) begin
        job1 <= job_in;
    end

    wire [6:0] channel1 = job1[6:0];
    wire       first1   = job1[7];
    wire       odd1     = job1[8];
    wire       parity1  = job1[9];
    wire       monitor1 = job1[10];
    wire [3:0] base1    = job1[14:11];

    // tracker
    wire [8:0]   trk_ctx_addr;
    wire         trk_ctx_ren;
    wire [31:0]  loop1;
    wire [159:0] samples1;

    tracker u_tracker (
        .clk        (clk),
        .dp_rst_n   (dp_rst_n),
        .scan_en    (scan_en),
        .cycle      (cycle),
        .active     (valid1),
        .channel    (channel1),
        .base       (base1),
        .odd        (odd1),
        .parity     (parity1),
        .monitor    (monitor1),
        .ctx_ren    (trk_ctx_ren),
        .ctx_addr   (trk_ctx_addr),
        .ctx_dout   (ctx_dout),
        .win_req    (trk_win_req),
        .win_bank   (trk_win_bank),
        .win_addr   (trk_win_addr),
        .win_data   (trk_win_data),
        .loop_state (loop1),
        .samples    (samples1)
    );

    // stage 2 registers
    reg [31:0]  loop2;
    reg [159:0] samples2;

    always @(posedge stage_clk2) begin
        job2     <= job1;
        loop2    <= loop1;
        samples2 <= samples1;
    end

    wire [6:0] channel2 = job2[6:0];
    wire       first2   = job2[7];
    wire       monitor2 = job2[10];
    wire [4:0] ring2    = job2[19:15];
    wire [8:0] ctx_base2 = {channel2, 2'b00} + {2'b00, channel2};
    wire [6:0] offset2   = (channel2 >= 7'd48) ? (channel2 - 7'd48) : channel2;
    wire [8:0] srv_base2 = {offset2[5:0], 3'b000} + {2'b00, offset2, 1'b0};

    // correlator and add-compare-select
    wire        trl_ctx_ren;
    wire        trl_ctx_wen;
    wire [8:0]  trl_ctx_addr;
    wire [63:0] trl_ctx_din;
    wire        trl_srv_wen;
    wire [31:0] trl_srv_entry;
    wire [3:0]  best_state2;
    wire [3:0]  runner_state2;
    wire [13:0] best_metric2;
    wire [13:0] runner_metric2;
    wire [13:0] best_margin2;
    wire [1:0]  best_decision2;
    wire [1:0]  best_pred_phase2;

    trellis #(
        .LANES (LANES)
    ) u_trellis (
        .clk             (clk),
        .dp_rst_n        (dp_rst_n),
        .scan_en         (scan_en),
        .cycle           (cycle),
        .active          (valid2 && !monitor2),
        .first           (first2),
        .ctx_base        (ctx_base2),
        .samples         (samples2),
        .ctx_ren         (trl_ctx_ren),
        .ctx_wen         (trl_ctx_wen),
        .ctx_addr        (trl_ctx_addr),
        .ctx_din         (trl_ctx_din),
        .ctx_dout        (ctx_dout),
        .srv_wen         (trl_srv_wen),
        .srv_entry       (trl_srv_entry),
        .best_state      (best_state2),
        .runner_state    (runner_state2),
        .best_metric     (best_metric2),
        .runner_metric   (runner_metric2),
        .best_margin     (best_margin2),
        .best_decision   (best_decision2),
        .best_pred_phase (best_pred_phase2)
    );

    wire [13:0] spread2 = best_metric2 - runner_metric2;
    wire [2:0]  dq2     = (spread2[13:6] > 8'd7) ? 3'd7 : spread2[8:6];
    wire [1:0]  m2_2    = (best_margin2[13:6] > 8'd3) ? 2'd3 : best_margin2[7:6];

    // stage 3 registers
    reg [31:0]  loop3;
    reg [159:0] samples3;
    reg [3:0]   best_state3;
    reg [3:0]   runner_state3;
    reg [2:0]   dq3;
    reg [1:0]   m2_3;
    reg [1:0]   best_decision3;
    reg [1:0]   best_pred_phase3;

    always @(posedge stage_clk3) begin
        job3             <= job2;
        loop3            <= loop2;
        samples3         <= samples2;
        best_state3      <= best_state2;
        runner_state3    <= runner_state2;
        dq3              <= dq2;
        m2_3             <= m2_2;
        best_decision3   <= best_decision2;
        best_pred_phase3 <= best_pred_phase2;
    end

    wire [6:0] channel3    = job3[6:0];
    wire       first3      = job3[7];
    wire       parity3     = job3[9];
    wire       monitor3    = job3[10];
    wire [4:0] ring3       = job3[19:15];
    wire [4:0] symbol3     = job3[24:20];
    wire       emit_valid3 = job3[25];
    wire       same_slot3  = job3[26];
    wire       slot_start3 = job3[27];
    wire [8:0] ctx_base3   = {channel3, 2'b00} + {2'b00, channel3};
    wire [6:0] offset3     = (channel3 >= 7'd48) ? (channel3 - 7'd48) : channel3;
    wire [8:0] srv_base3   = {offset3[5:0], 3'b000} + {2'b00, offset3, 1'b0};

    // loop update, acquisition and differential detector share one multiplier
    wire signed [10:0] lu_op_a;
    wire signed [9:0]  lu_op_b;
    wire signed [10:0] acq_op_a;
    wire signed [9:0]  acq_op_b;
    wire signed [10:0] dd_op_a;
    wire signed [9:0]  dd_op_b;
    reg  signed [20:0] shared_product;
    wire [31:0]        loop_next3;
    wire [31:0]        acq_next3;
    wire               acquiring3;

    always @(posedge clk) begin
        shared_product <= (lu_op_a | acq_op_a | dd_op_a) * (lu_op_b | acq_op_b | dd_op_b);
    end

    loop_update u_loop_update (
        .clk           (clk),
        .dp_rst_n      (dp_rst_n),
        .cycle         (cycle),
        .active        (valid3 && !monitor3),
        .samples       (samples3),
        .loop_state    (loop3),
        .best_state    (best_state3),
        .best_decision (best_decision3),
        .pred_phase    (best_pred_phase3),
        .op_a          (lu_op_a),
        .op_b          (lu_op_b),
        .product       (shared_product),
        .loop_next     (loop_next3)
    );

    acquisition u_acquisition (
        .clk         (clk),
        .dp_rst_n    (dp_rst_n),
        .scan_en     (scan_en),
        .cycle       (cycle),
        .active      (valid3 && !monitor3),
        .symbol      (symbol3),
        .samples     (samples3),
        .loop_state  (loop3),
        .op_a        (acq_op_a),
        .op_b        (acq_op_b),
        .product     (shared_product),
        .acquiring   (acquiring3),
        .acq_next    (acq_next3)
    );

    wire        dd_ctx_ren;
    wire [63:0] dd_sample_word;
    wire [7:0]  dd_byte;

    dqpsk_detector u_dqpsk (
        .clk         (clk),
        .dp_rst_n    (dp_rst_n),
        .cycle       (cycle),
        .active      (valid3 && monitor3),
        .first       (first3),
        .samples     (samples3),
        .ctx_dout    (ctx_dout),
        .ctx_ren     (dd_ctx_ren),
        .sample_word (dd_sample_word),
        .op_a        (dd_op_a),
        .op_b        (dd_op_b),
        .product     (shared_product),
        .soft_byte   (dd_byte)
    );

    // traceback, margin word and soft-bit output
    wire         tb_ctx_ren;
    wire         tb_ctx_wen;
    wire [8:0]   tb_ctx_addr;
    wire [63:0]  tb_ctx_din;
    wire [1:0]   tb_srv_ren;
    wire [1:0]   tb_srv_wen;
    wire [8:0]   tb_srv_addr;
    wire [63:0]  tb_srv_din;
    wire [63:0]  tb_srv_bm;

    traceback #(
        .SLOT_CYCLES (SLOT_CYCLES)
    ) u_traceback (
        .clk             (clk),
        .dp_rst_n        (dp_rst_n),
        .cycle           (cycle),
        .active          (valid3),
        .channel         (channel3),
        .srv_base        (srv_base3),
        .ring            (ring3),
        .symbol          (symbol3),
        .first           (first3),
        .monitor         (monitor3),
        .emit_valid      (emit_valid3),
        .emit_same_slot  (same_slot3),
        .emit_slot_start (slot_start3),
        .best_state      (best_state3),
        .runner_state    (runner_state3),
        .dq              (dq3),
        .m2              (m2_3),
        .monitor_byte    (dd_byte),
        .ctx_ren         (tb_ctx_ren),
        .ctx_wen         (tb_ctx_wen),
        .ctx_addr        (tb_ctx_addr),
        .ctx_din         (tb_ctx_din),
        .ctx_dout        (ctx_dout),
        .srv_ren         (tb_srv_ren),
        .srv_wen         (tb_srv_wen),
        .srv_addr        (tb_srv_addr),
        .srv_din         (tb_srv_din),
        .srv_bm          (tb_srv_bm),
        .srv_dout        (srv_dout),
        .sbw_valid       (sbw_valid),
        .sbw_channel     (sbw_channel),
        .sbw_byte        (sbw_byte),
        .sbw_slot        (sbw_slot)
    );

    // stage 3 context write: loop state half, or the monitor sample
    wire        st3_ctx_wen  = valid3 && (cycle == LOOP_WRITE);
    wire [8:0]  st3_ctx_addr = monitor3 ? ctx_base3 : (ctx_base3 + 9'd4);
    wire [31:0] loop_word3   = acquiring3 ? acq_next3 : loop_next3;
    wire [63:0] st3_ctx_din  = monitor3 ? dd_sample_word : {loop_word3, loop_word3};
    wire [63:0] st3_ctx_bm   = monitor3 ? {64{1'b1}} : (parity3 ? HIGH_HALF : LOW_HALF);

    // u_context requests, at most one per cycle by the slot schedule
    // requests still in flight when a restart begins are dropped
    wire run         = !init_busy;
    wire trk_ctx_rd  = run && trk_ctx_ren;
    wire trl_ctx_rd  = run && trl_ctx_ren;
    wire trl_ctx_wr  = run && trl_ctx_wen;
    wire dd_ctx_rd   = run && dd_ctx_ren;
    wire tb_ctx_rd   = run && tb_ctx_ren;
    wire tb_ctx_wr   = run && tb_ctx_wen;
    wire st3_ctx_wr  = run && st3_ctx_wen;
    wire trl_ctx_any = trl_ctx_rd || trl_ctx_wr;
    wire tb_ctx_any  = tb_ctx_rd || tb_ctx_wr;

    assign ctx_ren = trk_ctx_rd || trl_ctx_rd || dd_ctx_rd || tb_ctx_rd;
    assign ctx_wen = init_busy || trl_ctx_wr || tb_ctx_wr || st3_ctx_wr;
    assign ctx_men = ctx_ren || ctx_wen;

    assign ctx_addr = init_busy   ? init_addr :
                      trk_ctx_rd  ? trk_ctx_addr :
                      trl_ctx_any ? trl_ctx_addr :
                      dd_ctx_rd   ? ctx_base3 :
                      tb_ctx_any  ? tb_ctx_addr : st3_ctx_addr;

    assign ctx_din = init_busy   ? init_ctx_word :
                     trl_ctx_wr  ? trl_ctx_din :
                     tb_ctx_wr   ? tb_ctx_din : st3_ctx_din;

    assign ctx_bm = st3_ctx_wr ? st3_ctx_bm : {64{1'b1}};

    // survivor requests
    wire        trl_srv_macro = (channel2 >= 7'd48);
    wire [8:0]  trl_srv_addr  = srv_base2 + {5'd0, ring2[4:1]};
    wire [63:0] trl_srv_bm    = ring2[0] ? HIGH_HALF : LOW_HALF;
    wire        trl_srv_wr    = run && trl_srv_wen;
    wire [1:0]  trl_srv_sel   = {trl_srv_wr && trl_srv_macro, trl_srv_wr && !trl_srv_macro};
    wire [1:0]  tb_srv_rd     = {2{run}} & tb_srv_ren;
    wire [1:0]  tb_srv_wr     = {2{run}} & tb_srv_wen;

    assign srv_ren = tb_srv_rd;
    assign srv_wen = {2{init_busy}} | trl_srv_sel | tb_srv_wr;
    assign srv_men = srv_ren | srv_wen;

    wire [8:0]  srv_addr_any = init_busy ? init_addr : trl_srv_wr ? trl_srv_addr : tb_srv_addr;
    wire [63:0] srv_din_any  = init_busy ? 64'd0 : trl_srv_wr ? {trl_srv_entry, trl_srv_entry} : tb_srv_din;
    wire [63:0] srv_bm_any   = init_busy ? {64{1'b1}} : trl_srv_wr ? trl_srv_bm : tb_srv_bm;

    assign srv_addr = {srv_addr_any, srv_addr_any};
    assign srv_din  = {srv_din_any, srv_din_any};
    assign srv_bm   = {srv_bm_any, srv_bm_any};

    // schedule check: no two requesters meet on a macro
    always @(posedge clk) begin
        if (dp_rst_n) begin
            assert ((init_busy + trk_ctx_rd + trl_ctx_any + dd_ctx_rd + tb_ctx_any + st3_ctx_wr) <= 1);
            assert ((init_busy + trl_srv_wr + (tb_srv_rd != 2'd0) + (tb_srv_wr != 2'd0)) <= 1);
        end
    end

endmodule
