module scheduler (
    input  wire        clk,
    input  wire        dp_rst_n,
    output wire        fifo_rd_en,
    input  wire [49:0] fifo_rd_data,
    input  wire        fifo_rd_empty,
    input  wire        fifo_rd_down,
    output wire        pf_valid,
    input  wire        pf_ready,
    output wire [6:0]  pf_channel,
    output wire [3:0]  pf_instant,
    output wire [47:0] pf_data,
    output wire        pf_zero,
    input  wire        pf_done,
    input  wire [95:0] channel_mode,
    output wire        init_req,
    input  wire        init_done,
    output wire        restart,
    output wire        job_valid,
    input  wire        job_ready,
    output wire [6:0]  job_channel,
    output wire        job_first,
    output wire        job_odd,
    output wire        job_parity,
    output wire        job_monitor,
    output wire [15:0] job_round,
    output wire [3:0]  job_base,
    output wire        job_emit_valid,
    output wire        job_emit_same_slot,
    output wire        job_emit_slot_start,
    output wire        init_busy,
    output wire        synced,
    output wire [15:0] round_count,
    output wire [15:0] symbol_cycles
);

    localparam WAIT_PORT = 2'd0;
    localparam INIT      = 2'd1;
    localparam HUNT      = 2'd2;
    localparam RUN       = 2'd3;

    reg [1:0] state;
    reg       restart_q;
    reg       down_seen;
    reg       synced_q;

    // ingress head
    wire head_valid = !fifo_rd_empty;
    wire head_tag   = fifo_rd_data[49];
    wire head_mark  = fifo_rd_data[48];
    wire running    = (state == RUN);

    // restart sequence
    // the restart waits for the ingress FIFO to be up, so a soft reset that takes it
    // down gives one restart rather than two
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            state     <= WAIT_PORT;
            restart_q <= 1'b0;
            down_seen <= 1'b0;
        end else begin
            restart_q <= 1'b0;
            case (state)
                WAIT_PORT: begin
                    if (!fifo_rd_down) begin
                        restart_q <= 1'b1;
                        down_seen <= 1'b0;
                        state     <= INIT;
                    end
                end
                INIT: begin
                    if (fifo_rd_down) begin
                        down_seen <= 1'b1;
                    end
                    // init_done may still show the previous restart in the pulse cycle
                    if (init_done && !restart_q) begin
                        state <= (down_seen || fifo_rd_down) ? WAIT_PORT : HUNT;
                    end
                end
                HUNT: begin
                    if (fifo_rd_down) begin
                        state <= WAIT_PORT;
                    end else if (head_valid && head_tag && head_mark) begin
                        state <= RUN;
                    end
                end
                default: begin
                    if (fifo_rd_down) begin
                        state <= WAIT_PORT;
                    end
                end
            endcase
        end
    end

    assign restart   = restart_q;
    assign init_req  = (state == INIT);
    assign init_busy = (state == INIT);
    assign synced    = synced_q;

    // record position, instant a = 4 rec_round + rec_phase
    reg [6:0]  rec_channel;
    reg [1:0]  rec_phase;
    reg [5:0]  rec_round;
    reg        open;
    reg        hold;

    // a marker at the head completes the open instant with zero records, whose
    // data the marker itself carries, and then opens the next instant
    wire fill       = head_valid && head_mark && open;
    wire opening    = running && head_valid && head_mark && !open;
    wire stray      = head_valid && !head_mark && !open;
    wire send       = running && head_valid && open && !hold;
    wire pf_accept  = send && pf_ready;
    wire tag_accept = opening && head_tag && (rec_phase == 2'd0);
    wire hunt_drop  = (state == HUNT) && !(head_tag && head_mark);
    wire idle_drop  = (state == WAIT_PORT) || (state == INIT);

    assign pf_valid   = send;
    assign pf_channel = rec_channel;
    assign pf_instant = {rec_round[1:0], rec_phase};
    assign pf_data    = fifo_rd_data[47:0];
    assign pf_zero    = fill;
    assign fifo_rd_en = head_valid && (idle_drop || hunt_drop || (running && (stray || opening || (pf_accept && !fill))));

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            rec_channel <= 7'd0;
            rec_phase   <= 2'd0;
            rec_round   <= 6'd0;
            open        <= 1'b0;
        end else if (!running) begin
            rec_channel <= 7'd0;
            rec_phase   <= 2'd0;
            rec_round   <= 6'd0;
            open        <= 1'b0;
        end else if (opening) begin
            open <= 1'b1;
        end else if (pf_accept) begin
            if (rec_channel == 7'd95) begin
                rec_channel <= 7'd0;
                rec_phase   <= rec_phase + 2'd1;
                open        <= 1'b0;
                if (rec_phase == 2'd3) begin
                    rec_round <= rec_round + 6'd1;
                end
            end else begin
                rec_channel <= rec_channel + 7'd1;
            end
        end
    end

    // slot tags, newest first
    // a tag is stored the cycle after its record is sent, to keep the FIFO flags
    // away from the 200 flops it loads
    reg [5:0]  tag_round0;
    reg [5:0]  tag_round1;
    reg [5:0]  tag_round2;
    reg        tag_valid1;
    reg        tag_valid2;
    reg        mature0;
    reg        mature1;
    reg        mature2;
    reg        parity0;
    reg        tag_seen;
    reg [95:0] mode_now;
    reg [95:0] mode_before;

    // job position, symbol start 4 srv_round, channel 4 srv_index + srv_phase
    reg [4:0]  srv_index;
    reg [1:0]  srv_phase;
    reg [15:0] srv_round;
    reg        emit_ok;
    reg [6:0]  pending;
    reg        job_valid_q;

    wire       load = running && (pending != 7'd0) && (!job_valid_q || job_ready);
    wire [6:0] srv_channel = {srv_index, srv_phase};

    // symbol age in rounds against each stored tag, modulo 64: ages from 32 up mean
    // the tag is ahead of the job, and a tag is marked mature once its age has
    // passed 20 so that the wrap cannot bring it back
    wire [5:0]  age0 = srv_round[5:0] - tag_round0;
    wire [5:0]  age1 = srv_round[5:0] - tag_round1;
    wire [5:0]  age2 = srv_round[5:0] - tag_round2;
    wire        in0  = synced_q && (mature0 || !age0[5]);
    wire        in1  = tag_valid1 && (mature1 || !age1[5]);

    wire [5:0]  age_sel    = in0 ? age0 : (in1 ? age1 : age2);
    wire        mature_sel = in0 ? mature0 : (in1 ? mature1 : mature2);
    wire        odd_sel    = srv_round[0] ^ (in0 ? tag_round0[0] : (in1 ? tag_round1[0] : tag_round2[0]));
    wire        parity_sel = parity0 ^ (!in0 && in1);
    wire        monitor    = in0 ? mode_now[srv_channel] : mode_before[srv_channel];
    wire        same_slot  = emit_ok && (mature_sel || (age_sel >= 6'd19));
    wire        start0     = synced_q && !mature0 && (age0 == 6'd19);
    wire        start1     = tag_valid1 && !mature1 && (age1 == 6'd19);
    wire        start2     = tag_valid2 && !mature2 && (age2 == 6'd19);

    wire        ripe0 = synced_q && !age0[5] && (age0 >= 6'd20);
    wire        ripe1 = tag_valid1 && !age1[5] && (age1 >= 6'd20);
    wire        ripe2 = tag_valid2 && !age2[5] && (age2 >= 6'd20);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            synced_q   <= 1'b0;
            tag_round0 <= 6'd0;
            tag_round1 <= 6'd0;
            tag_round2 <= 6'd0;
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            mature0    <= 1'b0;
            mature1    <= 1'b0;
            mature2    <= 1'b0;
            parity0    <= 1'b1;
            tag_seen   <= 1'b0;
        end else if (restart_q) begin
            synced_q   <= 1'b0;
            tag_valid1 <= 1'b0;
            tag_valid2 <= 1'b0;
            mature0    <= 1'b0;
            mature1    <= 1'b0;
            mature2    <= 1'b0;
            parity0    <= 1'b1;
            tag_seen   <= 1'b0;
        end else if (tag_seen) begin
            synced_q   <= 1'b1;
            tag_round0 <= rec_round;
            tag_round1 <= tag_round0;
            tag_round2 <= tag_round1;
            tag_valid1 <= synced_q;
            tag_valid2 <= tag_valid1;
            mature0    <= 1'b0;
            mature1    <= mature0 || (load && ripe0);
            mature2    <= mature1 || (load && ripe1);
            parity0    <= !parity0;
            tag_seen   <= 1'b0;
        end else begin
            tag_seen <= tag_accept;
            if (load) begin
                mature0 <= mature0 || ripe0;
                mature1 <= mature1 || ripe1;
                mature2 <= mature2 || ripe2;
            end
        end
    end

    // modes of the current and the previous slot
    always @(posedge clk) begin
        if (tag_seen) begin
            mode_now    <= channel_mode;
            mode_before <= mode_now;
        end
    end

    // due jobs, counted in the order their records finish
    reg [6:0] done_channel;
    reg [1:0] done_phase;
    reg       done_late;

    wire due = running && pf_done && done_late && (done_channel[1:0] == done_phase);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            done_channel <= 7'd0;
            done_phase   <= 2'd0;
            done_late    <= 1'b0;
        end else if (!running) begin
            done_channel <= 7'd0;
            done_phase   <= 2'd0;
            done_late    <= 1'b0;
        end else if (pf_done) begin
            if (done_channel == 7'd95) begin
                done_channel <= 7'd0;
                done_phase   <= done_phase + 2'd1;
                if (done_phase == 2'd3) begin
                    done_late <= 1'b1;
                end
            end else begin
                done_channel <= done_channel + 7'd1;
            end
        end
    end

    // job queue: entries follow the fixed channel order, so only their number is kept.
    // Near the top of the count the records wait in the ingress FIFO, so that
    // completions never pass what the count holds.
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pending   <= 7'd0;
            hold      <= 1'b0;
            srv_index <= 5'd0;
            srv_phase <= 2'd0;
            srv_round <= 16'd0;
            emit_ok   <= 1'b0;
        end else if (!running) begin
            pending   <= 7'd0;
            hold      <= 1'b0;
            srv_index <= 5'd0;
            srv_phase <= 2'd0;
            srv_round <= 16'd0;
            emit_ok   <= 1'b0;
        end else begin
            hold <= (pending >= 7'd120);

            if (due && !load) begin
                assert (pending != 7'd127);
                pending <= pending + 7'd1;
            end else if (load && !due) begin
                pending <= pending - 7'd1;
            end

            if (load) begin
                if (srv_index == 5'd23) begin
                    srv_index <= 5'd0;
                    srv_phase <= srv_phase + 2'd1;
                    if (srv_phase == 2'd3) begin
                        srv_round <= srv_round + 16'd1;
                        if (srv_round == 16'd18) begin
                            emit_ok <= 1'b1;
                        end
                    end
                end else begin
                    srv_index <= srv_index + 5'd1;
                end
            end
        end
    end

    // job register
    reg [6:0]  job_channel_q;
    reg        job_first_q;
    reg        job_odd_q;
    reg        job_parity_q;
    reg        job_monitor_q;
    reg [15:0] job_round_q;
    reg        job_emit_valid_q;
    reg        job_same_slot_q;
    reg        job_slot_start_q;

    wire job_accept = job_valid_q && job_ready;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            job_valid_q <= 1'b0;
        end else if (!running) begin
            job_valid_q <= 1'b0;
        end else if (load) begin
            job_valid_q <= 1'b1;
        end else if (job_accept) begin
            job_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            job_channel_q    <= srv_channel;
            job_first_q      <= !mature_sel && (age_sel == 6'd0);
            job_odd_q        <= odd_sel;
            job_parity_q     <= parity_sel;
            job_monitor_q    <= monitor;
            job_round_q      <= srv_round;
            job_emit_valid_q <= emit_ok;
            job_same_slot_q  <= same_slot;
            job_slot_start_q <= emit_ok && (start0 || start1 || start2);
        end
    end

    assign job_valid           = job_valid_q;
    assign job_channel         = job_channel_q;
    assign job_first           = job_first_q;
    assign job_odd             = job_odd_q;
    assign job_parity          = job_parity_q;
    assign job_monitor         = job_monitor_q;
    assign job_round           = job_round_q;
    assign job_base            = {job_round_q[1:0], 2'b00};
    assign job_emit_valid      = job_emit_valid_q;
    assign job_emit_same_slot  = job_same_slot_q;
    assign job_emit_slot_start = job_slot_start_q;

    // round count and back-to-back interval
    reg [15:0] round_count_q;
    reg [15:0] symbol_cycles_q;
    reg [15:0] gap;
    reg        back_to_back;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            round_count_q   <= 16'd0;
            symbol_cycles_q <= 16'd0;
            gap             <= 16'd0;
            back_to_back    <= 1'b0;
        end else begin
            if (restart_q) begin
                round_count_q <= 16'd0;
            end else if (job_accept && (job_channel_q == 7'd0)) begin
                round_count_q <= round_count_q + 16'd1;
            end

            if (!running) begin
                back_to_back <= 1'b0;
            end else if (job_accept) begin
                back_to_back <= (pending != 7'd0);
            end

            if (job_accept) begin
                gap <= 16'd1;
                if (back_to_back) begin
                    symbol_cycles_q <= gap;
                end
            end else if (gap != 16'hffff) begin
                gap <= gap + 16'd1;
            end
        end
    end

    assign round_count   = round_count_q;
    assign symbol_cycles = symbol_cycles_q;

endmodule
