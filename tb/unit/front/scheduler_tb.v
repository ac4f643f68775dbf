`timescale 1ns/1ps
module scheduler_tb;

    localparam CLEAR_CYCLES = 512;
    localparam QUEUE_DEPTH = 127;
    localparam HOLD_LEVEL = 120;
    localparam FIFO_DEPTH = 32;

    reg          clk = 1'b0;
    reg          dp_rst_n = 1'b0;
    reg          fifo_rd_down = 1'b1;
    reg  [95:0]  channel_mode = 96'd0;
    reg          detector_done = 1'b0;
    wire         init_done;
    wire         window_cleared;
    wire         fifo_rd_en;
    wire [49:0]  fifo_rd_data;
    wire         fifo_rd_empty;
    wire         pf_valid;
    wire         pf_ready;
    wire [6:0]   pf_channel;
    wire [3:0]   pf_instant;
    wire [47:0]  pf_data;
    wire         pf_zero;
    wire         pf_done;
    wire         init_req;
    wire         restart;
    wire         job_valid;
    wire         job_ready;
    wire [6:0]   job_channel;
    wire         job_first;
    wire         job_odd;
    wire         job_parity;
    wire         job_monitor;
    wire [15:0]  job_round;
    wire [3:0]   job_base;
    wire         job_emit_valid;
    wire         job_emit_same_slot;
    wire         job_emit_slot_start;
    wire         init_busy;
    wire         synced;
    wire [15:0]  round_count;
    wire [15:0]  symbol_cycles;
    reg          trk_win_req = 1'b0;
    reg  [1:0]   trk_win_bank = 2'd0;
    reg  [8:0]   trk_win_addr = 9'd0;
    wire [63:0]  trk_win_data;
    wire [2:0]   win_men;
    wire [2:0]   win_wen;
    wire [2:0]   win_ren;
    wire [26:0]  win_addr;
    wire [191:0] win_din;
    wire [191:0] win_dout;

    always #4.34 clk = ~clk;

    scheduler dut (
        .clk                 (clk),
        .dp_rst_n            (dp_rst_n),
        .fifo_rd_en          (fifo_rd_en),
        .fifo_rd_data        (fifo_rd_data),
        .fifo_rd_empty       (fifo_rd_empty),
        .fifo_rd_down        (fifo_rd_down),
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

    prefilter u_prefilter (
        .clk          (clk),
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

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : g_window
            sram_512x64 u_window (
                .clk       (clk),
                .rst_n     (dp_rst_n),
                .dp_rst_n  (dp_rst_n),
                .men       (win_men[m]),
                .wen       (win_wen[m]),
                .ren       (win_ren[m]),
                .addr      (win_addr[9*m+8:9*m]),
                .din       (win_din[64*m+63:64*m]),
                .bm        ({64{1'b1}}),
                .dout      (win_dout[64*m+63:64*m]),
                .bist_en   (1'b0),
                .bist_men  (1'b0),
                .bist_wen  (1'b0),
                .bist_ren  (1'b0),
                .bist_addr (9'd0),
                .bist_data (1'b0)
            );
        end
    endgenerate

    // streams from scheduler_ref.py
    reg [99:0] commands [0:65535];
    reg [63:0] expect_pf [0:65535];
    reg [35:0] expect_jobs [0:16383];
    reg [63:0] expect_words [0:81919];
    reg [15:0] expect_rounds [0:0];
    reg [3:0]  expect_restarts [0:0];
    reg [31:0] expect_protocol [0:3];

    integer job_cycles = 152;
    integer detector_init = 1024;
    integer restart_cycles;
    integer period = 4800;
    integer spacing = 24;
    integer cycle = 0;
    integer errors = 0;
    integer pf_count = 0;
    integer job_count = 0;
    integer word_checks = 0;
    integer restarts = 0;
    integer init_cycles = 0;
    integer init_short = 0;
    integer pending_max = 0;
    integer back_to_back = 0;
    integer stall_until = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ingress FIFO, first word through
    reg [49:0] fifo_mem [0:FIFO_DEPTH-1];
    reg [4:0]  fifo_wr_ptr = 5'd0;
    reg [4:0]  fifo_rd_ptr = 5'd0;
    integer    fifo_count = 0;
    reg        push_en = 1'b0;
    reg [49:0] push_data = 50'd0;

    assign fifo_rd_data  = fifo_mem[fifo_rd_ptr];
    assign fifo_rd_empty = fifo_rd_down || (fifo_count == 0);

    always @(posedge clk) begin
        if (fifo_rd_down) begin
            fifo_count  <= 0;
            fifo_rd_ptr <= fifo_wr_ptr;
        end else begin
            if (push_en) begin
                fifo_mem[fifo_wr_ptr] <= push_data;
                fifo_wr_ptr <= fifo_wr_ptr + 5'd1;
            end
            if (fifo_rd_en) begin
                if (fifo_count == 0) begin
                    errors = errors + 1;
                    $display("scheduler_tb: pop from an empty FIFO at %0t", $time);
                end
                fifo_rd_ptr <= fifo_rd_ptr + 5'd1;
            end
            fifo_count <= fifo_count + push_en - (fifo_rd_en && fifo_count != 0);
        end
    end

    // detector: restart writes, then one job every job_cycles
    integer init_count = 0;
    integer busy = 0;

    assign job_ready = (busy == 0) && (cycle >= stall_until);

    // the restart ends when the detector's writes and the window clear are both done
    assign init_done = detector_done & window_cleared;

    always @(posedge clk) begin
        if (restart) begin
            init_count <= 0;
            restarts <= restarts + 1;
        end else if (init_req && init_count < detector_init) begin
            init_count <= init_count + 1;
        end
        if (!init_req || restart) begin
            detector_done <= 1'b0;
        end else if (init_count == detector_init - 1) begin
            detector_done <= 1'b1;
        end
        if (init_busy) begin
            init_cycles <= init_cycles + 1;
        end
        if (job_valid && job_ready) begin
            busy <= job_cycles - 1;
            if (dut.pending != 0) begin
                back_to_back <= back_to_back + 1;
            end
        end else if (busy != 0) begin
            busy <= busy - 1;
        end
        if (dp_rst_n && dut.pending > pending_max) begin
            pending_max <= dut.pending;
        end
    end

    // records: prefilter commands in order
    always @(posedge clk) begin
        if (pf_valid && pf_ready) begin
            if (expect_pf[pf_count][63] === 1'b1 || {pf_zero, pf_channel, pf_instant, pf_data} !== expect_pf[pf_count][59:0]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("scheduler_tb: record %0d is %h, expected %h", pf_count, {pf_zero, pf_channel, pf_instant, pf_data}, expect_pf[pf_count][59:0]);
                end
            end
            pf_count = pf_count + 1;
        end
    end

    // ingress protocol, followed from the FIFO head and the prefilter port.
    // The bench opens its own instant at a marker taken once the restart is
    // over, and closes it at channel 95.
    wire    head_valid = !fifo_rd_empty;
    wire    head_mark  = fifo_rd_data[48];
    wire    head_tag   = fifo_rd_data[49];
    wire    pop        = fifo_rd_en && head_valid;
    reg     in_run = 1'b0;
    reg     in_instant = 1'b0;
    reg     holding = 1'b0;
    reg     send_due;
    integer markers = 0;
    integer strays = 0;
    integer fills = 0;
    integer hold_cycles = 0;
    integer protocol_errors = 0;
    integer done_index = 0;
    integer due_count = 0;
    integer jobs_taken = 0;
    integer pending_now;

    task protocol_error;
        input [8*40-1:0] what;
        begin
            errors = errors + 1;
            protocol_errors = protocol_errors + 1;
            if (protocol_errors < 10) begin
                $display("scheduler_tb: %0s at %0t", what, $time);
            end
        end
    endtask

    always @(posedge clk) begin
        if (restart || fifo_rd_down) begin
            in_run     = 1'b0;
            in_instant = 1'b0;
            holding    = 1'b0;
            done_index = 0;
            due_count  = 0;
            jobs_taken = 0;
        end else begin
            // job count against the jobs made due and taken so far
            pending_now = due_count - jobs_taken - job_valid;
            if (dp_rst_n && dut.pending !== pending_now) begin
                protocol_error("job count off");
                if (protocol_errors < 10) begin
                    $display("scheduler_tb: job count %0d, expected %0d", dut.pending, pending_now);
                end
            end

            // a record goes to the prefilter whenever an instant is open and
            // the count is below the hold
            send_due = in_run && in_instant && head_valid && !holding;
            if (pf_valid !== send_due) begin
                protocol_error(send_due ? "record held back" : "record sent out of turn");
            end
            if (pf_valid && pf_zero !== head_mark) begin
                protocol_error("zero record without a marker");
            end
            if (in_run && head_valid && !in_instant && !pop) begin
                protocol_error(head_mark ? "marker not taken at once" : "stray record not dropped at once");
            end
            if (in_instant && pop !== (pf_valid && pf_ready && !head_mark)) begin
                protocol_error("FIFO read inside an instant");
            end
            if (holding && in_instant && head_valid) begin
                hold_cycles = hold_cycles + 1;
            end

            if (pop && !in_instant && head_mark && (in_run || (head_tag && !init_busy))) begin
                in_run     = 1'b1;
                in_instant = 1'b1;
                markers    = markers + 1;
            end else if (pop && in_run && !in_instant) begin
                strays = strays + 1;
            end
            if (pf_valid && pf_ready) begin
                fills = fills + pf_zero;
                if (pf_channel == 7'd95) begin
                    in_instant = 1'b0;
                end
            end

            // a done record makes a job due in the channel's own instant
            // phase, from the fifth instant on
            if (in_run && pf_done) begin
                if (done_index / 96 >= 4 && (done_index % 4) == (done_index / 96) % 4) begin
                    due_count = due_count + 1;
                end
                done_index = done_index + 1;
            end
            if (job_valid && job_ready) begin
                jobs_taken = jobs_taken + 1;
            end
            holding = (pending_now >= HOLD_LEVEL);
        end
    end

    // a head that is never taken ends the run
    integer head_wait = 0;

    always @(posedge clk) begin
        if (!head_valid || pop) begin
            head_wait <= 0;
        end else begin
            head_wait <= head_wait + 1;
        end
        if (head_wait == 200000) begin
            $display("scheduler_tb: FAIL (FIFO head not taken for %0d cycles, %0d records, %0d jobs)", head_wait, pf_count, job_count);
            $finish;
        end
    end

    // jobs in order; the tracker reads the symbol's five window words late in its
    // slot, or with +tracker_reads a cycle after the tracker's own cycles 0, 1,
    // 13, 25 and 37
    integer    tracker_reads = 0;

    function integer read_offset;
        input integer step;
        begin
            if (tracker_reads == 0) begin
                read_offset = 140 + step;
            end else begin
                case (step)
                    0:       read_offset = 1;
                    1:       read_offset = 2;
                    2:       read_offset = 14;
                    3:       read_offset = 26;
                    default: read_offset = 38;
                endcase
            end
        end
    endfunction

    wire [33:0] job_fields = {job_channel, job_round, job_first, job_odd, job_parity, job_monitor,
                              job_base, job_emit_valid, job_emit_same_slot, job_emit_slot_start};
    integer    read_at = -1;
    integer    read_base = 0;
    integer    read_job = 0;
    integer    read_step = 0;
    reg [6:0]  read_channel;
    reg [15:0] read_round;
    reg        check_d1 = 1'b0;
    reg        check_d2 = 1'b0;
    reg        check_d3 = 1'b0;
    integer    check_index_d1;
    integer    check_index_d2;
    integer    check_index_d3;

    always @(posedge clk) begin
        if (job_valid && job_ready) begin
            if (expect_jobs[job_count][35] === 1'b1 || job_fields !== expect_jobs[job_count][33:0]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("scheduler_tb: job %0d is ch %0d round %0d flags %b, expected ch %0d round %0d flags %b",
                             job_count, job_channel, job_round, job_fields[10:0],
                             expect_jobs[job_count][33:27], expect_jobs[job_count][26:11], expect_jobs[job_count][10:0]);
                end
            end
            read_at      <= cycle + read_offset(0);
            read_base    <= cycle;
            read_job     <= job_count;
            read_step    <= 0;
            read_channel <= job_channel;
            read_round   <= job_round;
            job_count = job_count + 1;
        end

        trk_win_req <= 1'b0;
        check_d1    <= 1'b0;
        if (read_at >= 0 && cycle >= read_at) begin
            trk_win_req    <= 1'b1;
            trk_win_bank   <= read_channel / 32;
            trk_win_addr   <= 16 * (read_channel % 32) + ((4 * read_round + read_step) % 16);
            check_d1       <= 1'b1;
            check_index_d1 <= 5 * read_job + read_step;
            read_step      <= read_step + 1;
            read_at        <= read_base + read_offset(read_step + 1);
            if (read_step == 4) begin
                read_at <= -1;
            end
        end
        check_d2       <= check_d1;
        check_index_d2 <= check_index_d1;
        check_d3       <= check_d2;
        check_index_d3 <= check_index_d2;
        if (check_d3) begin
            word_checks = word_checks + 1;
            if (trk_win_data !== expect_words[check_index_d3]) begin
                errors = errors + 1;
                if (errors < 10) begin
                    $display("scheduler_tb: window word %0d is %h, expected %h", check_index_d3, trk_win_data, expect_words[check_index_d3]);
                end
            end
        end
    end

    // stimulus
    integer    n;
    integer    waited;
    integer    last_push = -1000000;
    integer    last_frame = -1000000;
    reg [99:0] command;

    initial begin
        $readmemh("sc_commands.hex", commands);
        $readmemh("sc_pf.hex", expect_pf);
        $readmemh("sc_jobs.hex", expect_jobs);
        $readmemh("sc_words.hex", expect_words);
        $readmemh("sc_rounds.hex", expect_rounds);
        $readmemh("sc_restarts.hex", expect_restarts);
        $readmemh("sc_protocol.hex", expect_protocol);
        if ($value$plusargs("period=%d", period)) begin
            $display("scheduler_tb: instant period %0d cycles", period);
        end
        if ($value$plusargs("job_cycles=%d", job_cycles)) begin
            $display("scheduler_tb: one job every %0d cycles", job_cycles);
        end
        if ($value$plusargs("spacing=%d", spacing)) begin
            $display("scheduler_tb: record spacing %0d cycles", spacing);
        end
        if ($value$plusargs("detector_init=%d", detector_init)) begin
            $display("scheduler_tb: detector restart writes in %0d cycles", detector_init);
        end
        if ($test$plusargs("tracker_reads")) begin
            tracker_reads = 1;
            $display("scheduler_tb: window words read at the tracker's cycles");
        end
        restart_cycles = (detector_init > CLEAR_CYCLES) ? detector_init : CLEAR_CYCLES;

        repeat (4) @(posedge clk);
        #1;
        dp_rst_n = 1'b1;
        repeat (6) @(posedge clk);
        #1;
        fifo_rd_down = 1'b0;

        n = 0;
        command = commands[0];
        while (command[99:96] != 4'd0) begin
            case (command[99:96])
                4'd1, 4'd7: begin
                    while (fifo_count >= FIFO_DEPTH || cycle < last_push + spacing ||
                           (command[99:96] == 4'd1 && command[48] && cycle < last_frame + period)) begin
                        @(posedge clk);
                        #1;
                    end
                    push_en   = 1'b1;
                    push_data = command[49:0];
                    last_push = cycle;
                    if (command[48]) begin
                        last_frame = cycle;
                    end
                    @(posedge clk);
                    #1;
                    push_en = 1'b0;
                end
                4'd2: begin
                    channel_mode = command[95:0];
                end
                4'd3: begin
                    while (!init_busy) begin
                        @(posedge clk);
                        #1;
                    end
                end
                4'd4: begin
                    waited = 0;
                    while (init_busy && waited < 4 * restart_cycles) begin
                        @(posedge clk);
                        #1;
                        waited = waited + 1;
                    end
                    if (init_busy) begin
                        errors = errors + 1;
                        $display("scheduler_tb: restart not done after %0d cycles", waited);
                        command = 100'd0;
                    end
                end
                4'd5: begin
                    while (fifo_count != 0 || !pf_ready || dut.pending != 0 || job_valid || read_at >= 0) begin
                        @(posedge clk);
                        #1;
                    end
                    repeat (300) @(posedge clk);
                    #1;
                end
                4'd6: begin
                    fifo_rd_down = 1'b1;
                    repeat (30) @(posedge clk);
                    #1;
                    fifo_rd_down = 1'b0;
                    last_frame = -1000000;
                end
                4'd8: begin
                    stall_until = cycle + command[31:0];
                end
                default: begin
                    errors = errors + 1;
                    $display("scheduler_tb: unknown command %h", command);
                end
            endcase
            if (command != 100'd0) begin
                n = n + 1;
                command = commands[n];
            end
        end

        if (expect_pf[pf_count][63] !== 1'b1) begin
            errors = errors + 1;
            $display("scheduler_tb: only %0d records reached the prefilter", pf_count);
        end
        if (expect_jobs[job_count][35] !== 1'b1) begin
            errors = errors + 1;
            $display("scheduler_tb: only %0d jobs were issued", job_count);
        end
        if (round_count !== expect_rounds[0]) begin
            errors = errors + 1;
            $display("scheduler_tb: ROUND_COUNT %0d, expected %0d", round_count, expect_rounds[0]);
        end
        if (back_to_back > 0 ? symbol_cycles !== job_cycles : symbol_cycles !== 16'd0) begin
            errors = errors + 1;
            $display("scheduler_tb: SYMBOL_CYCLES %0d, expected %0d", symbol_cycles, job_cycles);
        end
        if (synced !== 1'b1 || restarts != expect_restarts[0] || init_cycles < restarts * restart_cycles || init_cycles > restarts * (restart_cycles + 4)) begin
            errors = errors + 1;
            $display("scheduler_tb: synced %b, %0d restarts, %0d restart cycles", synced, restarts, init_cycles);
        end
        if (pending_max >= QUEUE_DEPTH) begin
            errors = errors + 1;
            $display("scheduler_tb: queue reached its depth");
        end
        if (markers != expect_protocol[0] || strays != expect_protocol[1] || fills != expect_protocol[2]) begin
            errors = errors + 1;
            $display("scheduler_tb: %0d markers, %0d strays, %0d zero records, expected %0d, %0d and %0d",
                     markers, strays, fills, expect_protocol[0], expect_protocol[1], expect_protocol[2]);
        end
        if (expect_protocol[3] != 0 && (hold_cycles == 0 || pending_max < HOLD_LEVEL)) begin
            errors = errors + 1;
            $display("scheduler_tb: the detector stall did not bring the job count to the hold");
        end

        $display("FIGURE queue_max %0d", pending_max);
        $display("scheduler_tb: %0d markers, %0d strays, %0d zero records, %0d cycles on hold",
                 markers, strays, fills, hold_cycles);
        $display("scheduler_tb: %0d jobs accepted with more waiting", back_to_back);
        $display("FIGURE channel_symbol_cycles %0d", symbol_cycles);
        $display("scheduler_tb: %0d records, %0d jobs, %0d window words, %0d restarts in %0d cycles, %0d cycles",
                 pf_count, job_count, word_checks, restarts, init_cycles, cycle);
        if (errors == 0) begin
            $display("scheduler_tb: PASS");
        end else begin
            $display("scheduler_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
