`timescale 1ns/1ps
module bunching_tb;

    parameter LANES = 4;

    reg core_clk = 0;
    reg port_clk = 0;
    reg rst_n = 1;
    reg slot_sync = 0;
    reg [7:0] rx_data = 0;
    reg rx_valid = 0;
    reg rx_frame = 0;
    reg spi_sck = 0;
    reg spi_csn = 0;
    reg spi_mosi = 0;
    wire [3:0] sb_data;
    wire sb_valid;
    wire sb_slot;
    wire spi_miso;
    wire irq;
    wire [7:0] scan_out;

    horsefly_rx #(.LANES(LANES)) dut (
        .core_clk  (core_clk),
        .port_clk  (port_clk),
        .rst_n     (rst_n),
        .slot_sync (slot_sync),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_frame  (rx_frame),
        .sb_ready  (1'b1),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .scan_in   (8'h00),
        .scan_en   (1'b0),
        .test_mode (1'b0),
        .sb_data   (sb_data),
        .sb_valid  (sb_valid),
        .sb_slot   (sb_slot),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .scan_out  (scan_out)
    );

    `include "spi_host.vh"

    localparam real PORT_NS = 34.72;
    localparam int EVENT_DEPTH = 1 << 19;
    localparam int EXPECT_DEPTH = 1 << 15;
    localparam int ROUND_DEPTH = EXPECT_DEPTH / 96;
    localparam int TAG_DEPTH = 64;
    localparam int BITS_PER_ROUND = 192;
    localparam int INSTANT_CYCLES = 1200;
    localparam int RISE_LEAD = 9;
    localparam int HOLD_LEVEL = 120;

    // clocks
    initial begin
        #1.37;
        forever #4.34 core_clk = ~core_clk;
    end

    initial begin
        #6.11;
        forever #(PORT_NS / 2.0) port_clk = ~port_clk;
    end

    // pattern
    string pattern_dir = "";
    reg [31:0] info_mem [0:4];
    reg [31:0] port_mem [0:2];
    reg [11:0] rx_mem [0:EVENT_DEPTH-1];
    reg [31:0] time_mem [0:EVENT_DEPTH-1];
    reg [96:0] modes_mem [0:TAG_DEPTH];
    reg [8:0] expect_mem [0:EXPECT_DEPTH];
    reg [8:0] marks_mem [0:ROUND_DEPTH];
    int events = 0;
    int rounds = 0;
    int slots = 0;
    int tags = 0;
    int tag_time [0:TAG_DEPTH-1];
    int tag_instant [0:TAG_DEPTH-1];

    task automatic load_pattern;
        int i;
        int instant;
        for (i = 0; i < EVENT_DEPTH; i = i + 1) begin
            rx_mem[i] = 12'hFFF;
            time_mem[i] = 32'hFFFFFFFF;
        end
        for (i = 0; i <= EXPECT_DEPTH; i = i + 1)
            expect_mem[i] = 9'h100;
        for (i = 0; i <= ROUND_DEPTH; i = i + 1)
            marks_mem[i] = 9'h100;
        for (i = 0; i <= TAG_DEPTH; i = i + 1)
            modes_mem[i] = {1'b1, 96'h0};
        $readmemh({pattern_dir, "/info.hex"}, info_mem);
        $readmemh({pattern_dir, "/port.hex"}, port_mem);
        $readmemh({pattern_dir, "/rx.hex"}, rx_mem);
        $readmemh({pattern_dir, "/times.hex"}, time_mem);
        $readmemh({pattern_dir, "/modes.hex"}, modes_mem);
        $readmemh({pattern_dir, "/expect.hex"}, expect_mem);
        $readmemh({pattern_dir, "/marks.hex"}, marks_mem);
        events = info_mem[0];
        rounds = info_mem[1];
        slots = info_mem[2];
        if (events < 1 || events >= EVENT_DEPTH || rounds < 1 || rounds > ROUND_DEPTH
            || slots < 1 || slots > TAG_DEPTH || time_mem[events - 1] == 32'hFFFFFFFF
            || rx_mem[events] != 12'hFFF || expect_mem[96 * rounds - 1][8] || !expect_mem[96 * rounds][8]) begin
            bench_abort($sformatf("pattern %s is incomplete", pattern_dir));
            return;
        end

        // tagged frame bytes
        tags = 0;
        instant = -1;
        for (i = 0; i < events; i = i + 1) begin
            if (rx_mem[i][8])
                instant = instant + 1;
            if (rx_mem[i][9]) begin
                if (!rx_mem[i][8] || tags >= TAG_DEPTH) begin
                    bench_abort($sformatf("pattern %s: tag on event %0d", pattern_dir, i));
                    return;
                end
                tag_time[tags] = time_mem[i];
                tag_instant[tags] = instant;
                tags = tags + 1;
            end
        end
        if (tags != slots)
            bench_abort($sformatf("pattern %s: %0d tags, %0d mode words", pattern_dir, tags, slots));
    endtask

    task automatic write_modes(input int slot);
        int k;
        for (k = 0; k < 6; k = k + 1)
            spi_write(REG_MODE0 + k, modes_mem[slot][16 * k +: 16]);
    endtask

    // run state
    bit trace = 0;
    bit checker_on = 0;
    bit playing = 0;
    int instants_played = 0;

    // ingress buffer probes
    // the write side decides full from its own pointer and the synchronized
    // copy of the read pointer, so that difference is the occupancy it sees.
    // Where the RTL has the core_clk queue behind the crossing FIFO, its
    // records are added, because the port sees the two as one buffer.
    int crossing_depth = 0;
    int queue_depth = 0;
    int buffer_seen = 0;
    int buffer_peak = 0;
    int buffer_peak_instant = 0;
    int buffer_exact_peak = 0;
    int crossing_peak = 0;
    int lost_writes = 0;

    function automatic int from_gray(input int gray);
        int value;
        value = gray;
        value = value ^ (value >> 1);
        value = value ^ (value >> 2);
        value = value ^ (value >> 4);
        value = value ^ (value >> 8);
        value = value ^ (value >> 16);
        return value;
    endfunction

    always @(negedge port_clk) begin
        int crossing;
        int exact;
        int queued;
        if (checker_on) begin
            crossing = (int'(dut.u_core.u_ingress_fifo.wr_bin)
                        - from_gray(int'(dut.u_core.u_ingress_fifo.rd_gray_copy))) & (2 * crossing_depth - 1);
            exact = (int'(dut.u_core.u_ingress_fifo.wr_bin)
                     - int'(dut.u_core.u_ingress_fifo.rd_bin)) & (2 * crossing_depth - 1);
            queued = 0;
`ifdef INGRESS_QUEUE
            queued = (int'(dut.u_core.u_ingress_queue.wr_pointer)
                      - int'(dut.u_core.u_ingress_queue.rd_pointer)) & (2 * queue_depth - 1);
`endif
            buffer_seen = crossing + queued;
            if (crossing > crossing_peak)
                crossing_peak = crossing;
            if (buffer_seen > buffer_peak) begin
                buffer_peak = buffer_seen;
                buffer_peak_instant = instants_played - 1;
                if (trace)
                    $display("buffer peak %0d (crossing FIFO %0d, exact %0d, queue %0d) at cycle %0d, instant %0d",
                             buffer_seen, crossing, exact, queued, play_cycle, instants_played - 1);
            end
            if (exact + queued > buffer_exact_peak)
                buffer_exact_peak = exact + queued;
            if (dut.u_core.u_ingress_fifo.wr_en && dut.u_core.u_ingress_fifo.wr_full
                && !dut.u_core.u_ingress_fifo.wr_down) begin
                lost_writes = lost_writes + 1;
                bench_error($sformatf("ingress FIFO full at a write, instant %0d", instants_played - 1));
            end
        end
    end

    // job count probes
    int pending_top = 0;
    int pending_peak = 0;
    int pending_peak_instant = 0;
    bit hold_seen = 0;

    always @(posedge core_clk) begin
        int pending;
        if (checker_on) begin
            pending = int'(dut.u_core.u_scheduler.pending);
            if (pending > pending_peak) begin
                pending_peak = pending;
                pending_peak_instant = instants_played - 1;
            end
`ifndef NO_HOLD_FLAG
            if (dut.u_core.u_scheduler.hold && !hold_seen) begin
                hold_seen = 1;
                bench_error($sformatf("hold rose at pending %0d, instant %0d", pending, instants_played - 1));
            end
`endif
            if (pending >= HOLD_LEVEL && !hold_seen) begin
                hold_seen = 1;
                bench_error($sformatf("pending reached %0d at instant %0d", pending, instants_played - 1));
            end
        end
    end

    // player
    // times count port_clk cycles from the start of the pattern; the first
    // tag rises ahead of time 0, so the count starts below it
    int play_cycle = -64;
    int next_event = 0;
    int tags_raised = 0;
    int tags_played = 0;
    int modes_written = 0;
    int slot_fall = -1;

    always @(negedge port_clk) begin
        if (playing) begin
            play_cycle = play_cycle + 1;
            rx_valid = 0;
            rx_frame = 0;
            if (play_cycle == slot_fall)
                slot_sync = 0;
            if (tags_raised < tags && play_cycle == tag_time[tags_raised] - RISE_LEAD) begin
                if (modes_written < tags_raised)
                    bench_error($sformatf("modes of slot %0d not written before its tag", tags_raised));
                slot_sync = 1;
                slot_fall = play_cycle + 3;
                tags_raised = tags_raised + 1;
            end
            if (next_event < events && play_cycle == time_mem[next_event]) begin
                rx_data = rx_mem[next_event][7:0];
                rx_frame = rx_mem[next_event][8];
                rx_valid = 1;
                if (rx_mem[next_event][8]) begin
                    instants_played = instants_played + 1;
                    if (trace)
                        $display("instant %0d at cycle %0d: pending %0d, buffer %0d", instants_played - 1,
                                 play_cycle, dut.u_core.u_scheduler.pending, buffer_seen);
                end
                if (rx_mem[next_event][9])
                    tags_played = tags_played + 1;
                next_event = next_event + 1;
            end
            if (next_event == events && play_cycle > time_mem[events - 1] + 2)
                playing = 0;
        end
    end

    // modes of slot i go out halfway between tags i - 1 and i
    task automatic mode_writer;
        int i;
        int gate;
        for (i = 1; i < tags; i = i + 1) begin
            gate = tag_instant[i - 1] + (tag_instant[i] - tag_instant[i - 1]) / 2;
            while (playing && (tags_played < i || instants_played <= gate))
                #(16 * PORT_NS);
            if (!playing)
                return;
            write_modes(i);
            modes_written = i;
        end
    endtask

    // soft bits
    int sb_count = 0;
    int sb_errors = 0;
    real last_take_ns = 0.0;

    always @(negedge port_clk) begin
        int round;
        int position;
        reg [7:0] pair;
        reg [3:0] want;
        reg want_slot;
        if (checker_on && sb_valid === 1'b1) begin
            if (sb_count >= rounds * BITS_PER_ROUND) begin
                bench_error($sformatf("soft bit %0d is beyond the %0d rounds", sb_count, rounds));
            end else begin
                round = sb_count / BITS_PER_ROUND;
                position = sb_count % BITS_PER_ROUND;
                pair = expect_mem[96 * round + position / 2][7:0];
                want = position[0] ? pair[3:0] : pair[7:4];
                want_slot = (position == 0) ? marks_mem[round][0] : 1'b0;
                if (sb_data !== want || sb_slot !== want_slot) begin
                    sb_errors = sb_errors + 1;
                    bench_error($sformatf("round %0d channel %0d bit %0d: got %h slot %b, expected %h slot %b",
                                          round, position / 2, position % 2, sb_data, sb_slot, want, want_slot));
                end
            end
            sb_count = sb_count + 1;
            last_take_ns = $realtime;
        end
    end

    // watchdog
    real deadline = 1.0e6;

    initial begin
        forever begin
            #100000;
            if ($realtime > deadline)
                bench_abort($sformatf("watchdog at %0.0f ns, %0d of %0d events played, %0d soft bits",
                                      $realtime, next_event, events, sb_count));
        end
    end

    initial begin
        reg [15:0] frame_errors;
        reg [15:0] dropped;
        reg [15:0] overflow;
        real idle_from;
        if (!$value$plusargs("pattern=%s", pattern_dir))
            bench_abort("no +pattern=");
        trace = $test$plusargs("trace");
        #1;
        rst_n = 0;
        #1;
        spi_csn = 1;
        #298;
        rst_n = 1;
        #20;
        load_pattern;
        phase = pattern_dir;
        crossing_depth = 1 << ($bits(dut.u_core.u_ingress_fifo.wr_bin) - 1);
`ifdef INGRESS_QUEUE
        queue_depth = 1 << ($bits(dut.u_core.u_ingress_queue.wr_pointer) - 1);
`endif
        pending_top = (1 << $bits(dut.u_core.u_scheduler.pending)) - 1;
        deadline = $realtime + (time_mem[events - 1] + 20 * INSTANT_CYCLES) * PORT_NS + 2.0e6;
        wait_restart(100);
        write_modes(0);
        modes_written = 0;
        checker_on = 1;

        playing = 1;
        fork
            mode_writer;
        join_none
        while (playing)
            #(16 * PORT_NS);

        // the stream ends at the expected length or after three quiet instants
        idle_from = $realtime;
        while (sb_count < rounds * BITS_PER_ROUND && $realtime - idle_from < 3.0 * INSTANT_CYCLES * PORT_NS) begin
            #(16 * PORT_NS);
            if (last_take_ns > idle_from)
                idle_from = last_take_ns;
        end
        #(INSTANT_CYCLES * PORT_NS);
        checker_on = 0;

        spi_read(REG_FRAME_ERRORS, frame_errors);
        spi_read(REG_RX_DROPPED, dropped);
        spi_read(REG_OVERFLOW_ROUNDS, overflow);
        if (sb_count != rounds * BITS_PER_ROUND)
            bench_error($sformatf("%0d of %0d soft bits received", sb_count, rounds * BITS_PER_ROUND));
        if (frame_errors != port_mem[0][15:0])
            bench_error($sformatf("FRAME_ERRORS %0d, expected %0d", frame_errors, port_mem[0]));
        if (dropped != port_mem[1][15:0])
            bench_error($sformatf("RX_DROPPED %0d, expected %0d partial bytes", dropped, port_mem[1]));
        if (overflow != 16'd0)
            bench_error($sformatf("OVERFLOW_ROUNDS %0d", overflow));

        $display("PEAKS pattern=%s lanes=%0d fifo=%0d depth=%0d fifo_instant=%0d fifo_exact=%0d crossing=%0d crossing_depth=%0d pending=%0d top=%0d pending_instant=%0d hold=%0d",
                 pattern_dir, LANES, buffer_peak, crossing_depth + queue_depth, buffer_peak_instant,
                 buffer_exact_peak, crossing_peak, crossing_depth, pending_peak, pending_top,
                 pending_peak_instant, hold_seen);
        $display("COUNTS pattern=%s lanes=%0d frame_errors=%0d/%0d rx_dropped=%0d/%0d lost_writes=%0d soft_bits=%0d/%0d mismatches=%0d zero_burst=%0d",
                 pattern_dir, LANES, frame_errors, port_mem[0], dropped, port_mem[1], lost_writes,
                 sb_count, rounds * BITS_PER_ROUND, sb_errors, port_mem[2]);
        if (error_count == 0)
            $display("BUNCHING PASS");
        else
            $display("BUNCHING FAIL: %0d errors", error_count);
        $finish;
    end

endmodule
