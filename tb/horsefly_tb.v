`timescale 1ns/1ps
module horsefly_tb;

    reg core_clk = 0;
    reg port_clk = 0;
    reg rst_n = 1;
    reg slot_sync = 0;
    reg [7:0] rx_data = 0;
    reg rx_valid = 0;
    reg rx_frame = 0;
    reg sb_ready = 1;
    reg spi_sck = 0;
    reg spi_csn = 0;
    reg spi_mosi = 0;
    reg test_mode = 0;
    wire [3:0] sb_data;
    wire sb_valid;
    wire sb_slot;
    wire spi_miso;
    wire irq;
    wire [7:0] scan_out;

    horsefly_rx dut (
        .core_clk  (core_clk),
        .port_clk  (port_clk),
        .rst_n     (rst_n),
        .slot_sync (slot_sync),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_frame  (rx_frame),
        .sb_ready  (sb_ready),
        .spi_sck   (spi_sck),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .scan_in   (8'h00),
        .scan_en   (1'b0),
        .test_mode (test_mode),
        .sb_data   (sb_data),
        .sb_valid  (sb_valid),
        .sb_slot   (sb_slot),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .scan_out  (scan_out)
    );

    `include "spi_host.vh"
    `include "case_player.vh"

    localparam int INSTANT_CYCLES = 1200;
    localparam int BACKTOBACK_INSTANT_CYCLES = 1200;
    localparam int BACKTOBACK_ODD_OFFSET = 624;
    localparam int INSTANT_BYTES = 576;
    localparam int ERASURE_ROUNDS = 19;
    localparam int FIFO_ROUNDS = 42;
    localparam int BITS_PER_ROUND = 192;
    localparam int RESET_ROUND = 6;

    // clocks
    real core_period_ns = 8.68;
    bit core_clk_held = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period_ns))
            core_period_ns = 8.68;
        port_period_ns = 4.0 * core_period_ns;
    end

    initial begin
        #1.37;
        forever #(core_period_ns / 2.0) core_clk = ~core_clk & ~core_clk_held;
    end

    initial begin
        #6.11;
        forever #(port_period_ns / 2.0) port_clk = ~port_clk;
    end

    // watchdog
    real deadline = 3.0e6;

    initial begin
        forever begin
            #10000;
            if ($realtime > deadline)
                bench_abort($sformatf("watchdog at %0.0f ns during %s", $realtime, phase));
        end
    end

    task automatic allow_ns(input real span);
        deadline = $realtime + span;
    endtask

    // soft-bit side
    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_HELD = 2;

    int ready_mode = READY_ALWAYS;
    reg [15:0] ready_lfsr = 16'hACE1;
    bit checker_on = 0;
    bit quiet = 0;
    bit hold_check = 1;
    bit overflow_mode = 0;
    bit stream_ignored = 0;
    int sb_count = 0;
    real last_take_ns = 0.0;
    reg held = 0;
    reg [3:0] held_data = 0;
    reg held_slot = 0;

    reg [3:0] block_data [0:BITS_PER_ROUND-1];
    reg block_slot [0:BITS_PER_ROUND-1];
    int block_fill = 0;
    int next_round = 0;
    int rounds_missing = 0;
    int rounds_received = 0;

    task automatic clear_checker;
        sb_count = 0;
        last_take_ns = $realtime;
        block_fill = 0;
        next_round = 0;
        rounds_missing = 0;
        rounds_received = 0;
    endtask

    function automatic bit round_matches(input int round);
        int c;
        round_matches = (block_slot[0] === marks_mem[round][0]);
        for (c = 0; c < 96; c = c + 1) begin
            if ({block_data[2 * c], block_data[2 * c + 1]} !== expect_mem[96 * round + c][7:0])
                round_matches = 0;
            if (c > 0 && block_slot[2 * c] !== 1'b0)
                round_matches = 0;
            if (block_slot[2 * c + 1] !== 1'b0)
                round_matches = 0;
        end
    endfunction

    // a received round must equal the first expected round at or after the
    // one following the last match; skipped rounds count as dropped.
    task automatic match_block;
        int round;
        round = next_round;
        while (round < case_rounds && !round_matches(round))
            round = round + 1;
        if (round == case_rounds) begin
            bench_error($sformatf("received round %0d equals no expected round from %0d on", rounds_received, next_round));
        end else begin
            rounds_missing = rounds_missing + round - next_round;
            next_round = round + 1;
        end
        rounds_received = rounds_received + 1;
    endtask

    task automatic take_soft_bit(input [3:0] data, input slot);
        int round;
        int position;
        reg [7:0] pair;
        reg [3:0] want;
        reg want_slot;
        if (overflow_mode) begin
            block_data[block_fill] = data;
            block_slot[block_fill] = slot;
            block_fill = block_fill + 1;
            if (block_fill == BITS_PER_ROUND) begin
                match_block;
                block_fill = 0;
            end
        end else if (sb_count >= case_rounds * BITS_PER_ROUND) begin
            bench_error($sformatf("soft bit %0d is beyond the %0d rounds of case %s", sb_count, case_rounds, case_name));
        end else begin
            round = sb_count / BITS_PER_ROUND;
            position = sb_count % BITS_PER_ROUND;
            pair = expect_mem[96 * round + position / 2][7:0];
            want = position[0] ? pair[3:0] : pair[7:4];
            want_slot = (position == 0) ? marks_mem[round][0] : 1'b0;
            if (data !== want || slot !== want_slot)
                bench_error($sformatf("round %0d channel %0d bit %0d: got %h slot %b, expected %h slot %b",
                                      round, position / 2, position % 2, data, slot, want, want_slot));
        end
        sb_count = sb_count + 1;
        last_take_ns = $realtime;
    endtask

    // outputs change only after rising port_clk edges, so they are sampled at
    // the falling edge together with the sb_ready value that the next rising
    // edge will see.
    always @(negedge port_clk) begin
        if (checker_on) begin
            if (held && hold_check && !quiet) begin
                if (sb_valid !== 1'b1)
                    bench_error("sb_valid fell before its soft bit was taken");
                else if (sb_data !== held_data || sb_slot !== held_slot)
                    bench_error("sb_data or sb_slot changed while waiting for sb_ready");
            end
            ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
            case (ready_mode)
                READY_RANDOM: sb_ready = (ready_lfsr[1:0] != 2'b00);
                READY_HELD: sb_ready = 0;
                default: sb_ready = 1;
            endcase
            if (quiet && sb_valid !== 1'b0)
                bench_error("sb_valid is high while the chip is in reset");
            if (sb_valid === 1'b1 && sb_ready && !stream_ignored)
                take_soft_bit(sb_data, sb_slot);
            held = (sb_valid === 1'b1) && !sb_ready;
            held_data = sb_data;
            held_slot = sb_slot;
        end
    end

    // case sequencing
    bit playing = 0;

    task automatic play_case_now(input int period, input bit packed_bytes);
        playing = 1;
        play_with_modes(period, packed_bytes);
        playing = 0;
    endtask

    task automatic begin_case(input string name, input int period);
        phase = name;
        load_case(name);
        clear_checker;
        allow_ns(1.5 * (case_groups + 60) * period * port_period_ns + 2.0e6);
        wait_restart(100);
        write_modes(0);
    endtask

    // waits for the player, then for the stream to reach the case's length or
    // to stop for three instants, and one more instant for stray soft bits.
    task automatic finish_stream(input int period);
        int target;
        real end_ns;
        real idle_from;
        target = case_rounds * BITS_PER_ROUND;
        while (playing)
            #(16 * port_period_ns);
        end_ns = $realtime;
        idle_from = end_ns;
        while (sb_count < target && $realtime - idle_from < 3.0 * period * port_period_ns) begin
            #(16 * port_period_ns);
            idle_from = (last_take_ns > end_ns) ? last_take_ns : end_ns;
        end
        #(period * port_period_ns);
        if (!overflow_mode && sb_count != target)
            bench_error($sformatf("case %s: %0d of %0d soft bits received", case_name, sb_count, target));
    endtask

    task automatic run_case(input string name, input int period, input bit packed_bytes);
        begin_case(name, period);
        play_case_now(period, packed_bytes);
        finish_stream(period);
    endtask

    task automatic expect_clean_counters;
        expect_reg(REG_STATUS, 16'hFFFF, 16'h0080, "STATUS after the case");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after the case");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS after the case");
        expect_reg(REG_RX_DROPPED, 16'hFFFF, 16'h0000, "RX_DROPPED after the case");
        expect_reg(REG_OVERFLOW_ROUNDS, 16'hFFFF, 16'h0000, "OVERFLOW_ROUNDS after the case");
    endtask

    task automatic expect_irq(input bit level, input string text);
        #200;
        if (irq !== level)
            bench_error($sformatf("irq is %b, expected %b %s", irq, level, text));
    endtask

    task automatic send_loose_bytes(input int count);
        int k;
        for (k = 0; k < count; k = k + 1) begin
            @(negedge port_clk);
            rx_data = 8'hA0 + k;
            rx_frame = 0;
            rx_valid = 1;
            @(negedge port_clk);
            rx_valid = 0;
        end
    endtask

    // workload, back-to-back
    task automatic test_workload;
        reg [15:0] cycles;
        reg [15:0] rounds;
        int first_group;
        real from_ns;
        run_case("workload", INSTANT_CYCLES, 0);
        expect_clean_counters;
        spi_read(REG_ROUND_COUNT, rounds);
        if (rounds < case_rounds)
            bench_error($sformatf("ROUND_COUNT %0d is below the %0d rounds received", rounds, case_rounds));

        // four symbol periods of full traffic after the erasure rounds
        first_group = 4 * (ERASURE_ROUNDS + 1);
        if (first_group > case_groups - 17)
            first_group = case_groups - 17;
        if (first_group < 0)
            first_group = 0;
        from_ns = group_start_ns[first_group];
        $display("FIGURE power_from_ns %0d", $rtoi(from_ns));
        $display("FIGURE power_to_ns %0d", $rtoi(from_ns + 16.0 * INSTANT_CYCLES * port_period_ns));

        // spaced records make each channel-symbol due on its own, so a burst of
        // three untagged instants is sent to queue them and measure the interval.
        phase = "workload, burst";
        stream_ignored = 1;
        play_groups(4, 7, INSTANT_CYCLES, 1, 1);
        #(INSTANT_CYCLES * port_period_ns);
        spi_read(REG_SYMBOL_CYCLES, cycles);
        $display("FIGURE channel_symbol_cycles %0d", cycles);
        if (cycles == 0) begin
            bench_error("SYMBOL_CYCLES reads 0");
        end else begin
            $display("FIGURE channel_capacity %0d", 19200 / cycles);
            if (19200 / cycles < 96)
                bench_error($sformatf("capacity %0d is below 96 channels", 19200 / cycles));
        end
    endtask

    // odd instants start 624 cycles into their period, so that each odd
    // instant and the even one after it arrive as 1,152 consecutive bytes
    task automatic test_backtoback;
        play_odd_offset = BACKTOBACK_ODD_OFFSET;
        run_case("workload", BACKTOBACK_INSTANT_CYCLES, 1);
        play_odd_offset = 0;
        expect_clean_counters;
    endtask

    task automatic test_clean_case(input string name);
        ready_mode = READY_RANDOM;
        run_case(name, INSTANT_CYCLES, 0);
        expect_clean_counters;
    endtask

    // framing errors, irq and W1C
    task automatic test_framing;
        reg [15:0] value;
        allow_ns(1.0e7);
        phase = "framing, dropped bytes";
        wait_restart(100);
        spi_write(REG_CTRL, 16'h0002);
        #1000;
        send_loose_bytes(3);
        expect_reg(REG_RX_DROPPED, 16'hFFFF, 16'd3, "RX_DROPPED after three bytes in port reset");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0002, "IRQ_STATUS after dropped bytes");
        expect_irq(0, "with IRQ_ENABLE clear");
        spi_write(REG_CTRL, 16'h0000);

        ready_mode = READY_RANDOM;
        run_case("framing", INSTANT_CYCLES, 0);
        phase = "framing, registers";
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, case_frame_errors[15:0], "FRAME_ERRORS after case framing");
        spi_read(REG_RX_DROPPED, value);
        if (value < 3)
            bench_error($sformatf("RX_DROPPED %0d lost the bytes dropped in port reset", value));
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0003, "IRQ_STATUS after case framing");
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after case framing");
        expect_irq(0, "with IRQ_ENABLE clear");

        spi_write(REG_IRQ_STATUS, 16'h0000);
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0003, "IRQ_STATUS after writing 0");
        spi_write(REG_IRQ_ENABLE, 16'h0002);
        expect_irq(1, "with IRQ_ENABLE[1] and IRQ_STATUS[1] set");
        spi_write(REG_IRQ_STATUS, 16'h0002);
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0001, "IRQ_STATUS after clearing bit 1");
        expect_irq(0, "after clearing the enabled bit");
        spi_write(REG_IRQ_ENABLE, 16'h0003);
        expect_irq(1, "with IRQ_ENABLE[0] and IRQ_STATUS[0] set");
        spi_write(REG_IRQ_STATUS, 16'h0001);
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after clearing bit 0");
        expect_irq(0, "after clearing every status bit");
        expect_reg(REG_IRQ_ENABLE, 16'h000F, 16'h0003, "IRQ_ENABLE");

        test_cut_instants;
        test_cut_row;
    endtask

    // counters two instants after each cut of the loaded case: one framing
    // error and the bytes of the partial record more than at the last check.
    // a cut instant whose tag is ignored counts a second framing error.
    task automatic watch_cuts(input [15:0] errors_base, input [15:0] dropped_base);
        reg [15:0] errors;
        reg [15:0] dropped;
        reg [15:0] step;
        int g;
        int length;
        int accepted;
        errors = errors_base;
        dropped = dropped_base;
        accepted = -1;
        for (g = 0; g + 1 < case_groups; g = g + 1) begin
            step = 16'd1;
            if (rx_mem[group_event[g]][9]) begin
                if (accepted >= 0 && (g - accepted) % 4 != 0)
                    step = 16'd2;
                else
                    accepted = g;
            end

            length = group_event[g + 1] - group_event[g];
            if (length < INSTANT_BYTES) begin
                while (playing && player_group < g + 3)
                    #(16 * port_period_ns);
                if (!playing) begin
                    bench_error($sformatf("case %s ended before the check of the cut at instant %0d", case_name, g));
                    return;
                end
                expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors + step,
                           $sformatf("FRAME_ERRORS after instant %0d cut at byte %0d%s", g, length,
                                     (step == 16'd2) ? " with an ignored tag" : ""));
                expect_reg(REG_RX_DROPPED, 16'hFFFF, dropped + length % 6,
                           $sformatf("RX_DROPPED after instant %0d cut at byte %0d", g, length));
                spi_read(REG_FRAME_ERRORS, errors);
                spi_read(REG_RX_DROPPED, dropped);
            end
        end
    endtask

    // datapath reset and release in untagged traffic, then case cuts from its
    // first tag, which is on a cut instant
    task automatic test_cut_instants;
        reg [15:0] errors_base;
        reg [15:0] dropped_base;
        phase = "framing, restart in traffic";
        load_case("cuts");
        allow_ns(1.5 * (case_groups + 70) * INSTANT_CYCLES * port_period_ns + 2.0e6);
        stream_ignored = 1;
        hold_check = 0;
        player_group = 0;
        fork
            play_groups(100, 105, INSTANT_CYCLES, 0, 1);
            begin
                while (player_group < 1)
                    #(16 * port_period_ns);
                spi_write(REG_CTRL, 16'h0001);
                while (player_group < 3)
                    #(16 * port_period_ns);
                spi_write(REG_CTRL, 16'h0000);
            end
        join
        wait_restart(100);
        stream_ignored = 0;
        hold_check = 1;
        clear_checker;
        write_modes(0);
        spi_read(REG_FRAME_ERRORS, errors_base);
        spi_read(REG_RX_DROPPED, dropped_base);

        phase = "framing, cut instants";
        playing = 1;
        fork
            play_case_now(INSTANT_CYCLES, 0);
            watch_cuts(errors_base, dropped_base);
        join
        finish_stream(INSTANT_CYCLES);
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base + case_frame_errors[15:0], "FRAME_ERRORS after case cuts");
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after case cuts");
    endtask

    function automatic bit frame_sent(input int group);
        frame_sent = player_group > group || (player_group == group && play_event > group_event[group]);
    endfunction

    // counters halfway through each instant from the one after the first cut
    // to two after the last, against every cut of the row whose cutting frame
    // byte has gone out by then
    task automatic watch_row(input int first, input int last, input [15:0] errors_base,
                             input [15:0] dropped_base);
        reg [15:0] errors;
        reg [15:0] dropped;
        int g;
        int h;

        // play_start is set as the player starts in the same fork
        #(port_period_ns);
        for (g = first + 1; g <= last + 2; g = g + 1) begin
            while (playing && player_cycle < play_start + g * INSTANT_CYCLES + INSTANT_CYCLES / 2)
                #(16 * port_period_ns);
            if (!playing) begin
                bench_error($sformatf("case %s ended before the check in instant %0d", case_name, g));
                return;
            end
            errors = errors_base;
            dropped = dropped_base;
            for (h = first; h <= last && frame_sent(h + 1); h = h + 1) begin
                errors = errors + 16'd1;
                dropped = dropped + (group_event[h + 1] - group_event[h]) % 6;
            end
            expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors,
                       $sformatf("FRAME_ERRORS halfway through instant %0d", g));
            expect_reg(REG_RX_DROPPED, 16'hFFFF, dropped,
                       $sformatf("RX_DROPPED halfway through instant %0d", g));
        end
    endtask

    // frame bytes of the row and the one after it, in port_clk cycles from
    // the first. Each comes at the start of its period, or for a bit 11
    // instant so that its last byte ends the period.
    task automatic check_row_timing(input int first, input int last);
        string offsets;
        int h;
        int length;
        int want;
        int got;
        offsets = "";
        for (h = first; h <= last + 1; h = h + 1) begin
            length = group_event[h + 1] - group_event[h];
            want = (h - first) * INSTANT_CYCLES;
            if (rx_mem[group_event[h]][11])
                want = want + INSTANT_CYCLES - length;
            got = $rtoi((group_start_ns[h] - group_start_ns[first]) / port_period_ns + 0.5);
            offsets = {offsets, $sformatf(" %0d", got)};
            if (got != want)
                bench_error($sformatf("frame byte of instant %0d at cycle %0d of the row, expected %0d", h, got, want));
        end
        $display("note: case %s frame bytes from instant %0d at cycles%s", case_name, first, offsets);
    endtask

    // case cutrow after a datapath restart: a row of instants in which each
    // frame byte cuts the one before, one of them a lone frame byte in the
    // last cycle of its period
    task automatic test_cut_row;
        reg [15:0] errors_base;
        reg [15:0] dropped_base;
        reg [15:0] overflow_base;
        reg [15:0] rounds;
        int first;
        int last;
        int dropped_bytes;
        int g;
        int length;
        phase = "framing, restart before the cut row";
        spi_write(REG_CTRL, 16'h0001);
        expect_reg(REG_STATUS, 16'h0001, 16'h0001, "STATUS[0] with CTRL[0] set");
        spi_write(REG_CTRL, 16'h0000);
        begin_case("cutrow", INSTANT_CYCLES);

        // the row of cut instants
        first = -1;
        last = -1;
        dropped_bytes = 0;
        for (g = 0; g + 1 < case_groups; g = g + 1) begin
            length = group_event[g + 1] - group_event[g];
            if (length < INSTANT_BYTES) begin
                if (first < 0)
                    first = g;
                else if (last != g - 1)
                    bench_abort($sformatf("case %s has cut instants apart from its row", case_name));
                last = g;
                dropped_bytes = dropped_bytes + length % 6;
            end
        end
        if (first < 0 || last + 3 >= case_groups)
            bench_abort($sformatf("case %s has no row of cut instants ahead of its last three", case_name));
        spi_read(REG_FRAME_ERRORS, errors_base);
        spi_read(REG_RX_DROPPED, dropped_base);
        spi_read(REG_OVERFLOW_ROUNDS, overflow_base);

        phase = "framing, cut row";
        playing = 1;
        fork
            play_case_now(INSTANT_CYCLES, 0);
            watch_row(first, last, errors_base, dropped_base);
        join
        finish_stream(INSTANT_CYCLES);
        check_row_timing(first, last);
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base + case_frame_errors[15:0], "FRAME_ERRORS after case cutrow");
        expect_reg(REG_RX_DROPPED, 16'hFFFF, dropped_base + dropped_bytes[15:0], "RX_DROPPED after case cutrow");
        expect_reg(REG_OVERFLOW_ROUNDS, 16'hFFFF, overflow_base, "OVERFLOW_ROUNDS after case cutrow");
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after case cutrow");
        spi_read(REG_ROUND_COUNT, rounds);
        if (rounds < case_rounds)
            bench_error($sformatf("ROUND_COUNT %0d is below the %0d rounds of case cutrow", rounds, case_rounds));
    endtask

    // register access over SPI
    task automatic test_spi;
        reg [15:0] value;
        reg [15:0] unused;
        int k;
        real bist_start;
        real bist_span;
        allow_ns(1.0e7);
        phase = "spi, first frames";
        spi_write(REG_MODE0 + 7'd2, 16'hA5C3);
        expect_reg(REG_MODE0 + 7'd2, 16'hFFFF, 16'hA5C3, "MODE2 after the first frame");

        phase = "spi, reset values";
        wait_restart(100);
        expect_reg(REG_ID, 16'hFFFF, 16'h4852, "ID");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL at reset");
        expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS after the restart");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS at reset");
        expect_reg(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, "IRQ_ENABLE at reset");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS at reset");
        expect_reg(REG_RX_DROPPED, 16'hFFFF, 16'h0000, "RX_DROPPED at reset");
        expect_reg(REG_OVERFLOW_ROUNDS, 16'hFFFF, 16'h0000, "OVERFLOW_ROUNDS at reset");
        for (k = 0; k < 6; k = k + 1)
            if (k != 2)
                expect_reg(REG_MODE0 + k, 16'hFFFF, 16'h0000, $sformatf("MODE%0d at reset", k));
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL at reset");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT at reset");
        expect_reg(REG_SYMBOL_CYCLES, 16'hFFFF, 16'h0000, "SYMBOL_CYCLES at reset");
        expect_irq(0, "at reset");

        // unlisted addresses, some of them aliases under a partial decode
        phase = "spi, unlisted addresses";
        spi_write(7'h11, 16'hFFFF);
        spi_write(7'h18, 16'hFFFF);
        spi_write(7'h24, 16'hFFFF);
        spi_write(7'h48, 16'hFFFF);
        spi_write(7'h7F, 16'hFFFF);
        expect_reg(7'h11, 16'hFFFF, 16'h0000, "address 0x11");
        expect_reg(7'h18, 16'hFFFF, 16'h0000, "address 0x18");
        expect_reg(7'h24, 16'hFFFF, 16'h0000, "address 0x24");
        expect_reg(7'h48, 16'hFFFF, 16'h0000, "address 0x48");
        expect_reg(7'h7F, 16'hFFFF, 16'h0000, "address 0x7F");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL after unlisted writes");
        expect_reg(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, "IRQ_ENABLE after unlisted writes");
        expect_reg(REG_MODE0, 16'hFFFF, 16'h0000, "MODE0 after unlisted writes");
        expect_reg(REG_MODE0 + 7'd4, 16'hFFFF, 16'h0000, "MODE4 after unlisted writes");

        // read-only registers
        phase = "spi, read-only registers";
        spi_write(REG_ID, 16'hFFFF);
        spi_write(REG_STATUS, 16'hFFFF);
        spi_write(REG_IRQ_STATUS, 16'hFFFF);
        spi_write(REG_FRAME_ERRORS, 16'hFFFF);
        spi_write(REG_RX_DROPPED, 16'hFFFF);
        spi_write(REG_OVERFLOW_ROUNDS, 16'hFFFF);
        spi_write(REG_BIST_FAIL, 16'hFFFF);
        spi_write(REG_ROUND_COUNT, 16'hFFFF);
        spi_write(REG_SYMBOL_CYCLES, 16'hFFFF);
        expect_reg(REG_ID, 16'hFFFF, 16'h4852, "ID after a write");
        expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, "STATUS after a write");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after writing ones");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS after a write");
        expect_reg(REG_RX_DROPPED, 16'hFFFF, 16'h0000, "RX_DROPPED after a write");
        expect_reg(REG_OVERFLOW_ROUNDS, 16'hFFFF, 16'h0000, "OVERFLOW_ROUNDS after a write");
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL after a write");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT after a write");
        expect_reg(REG_SYMBOL_CYCLES, 16'hFFFF, 16'h0000, "SYMBOL_CYCLES after a write");

        // read-write registers
        phase = "spi, read-write registers";
        spi_write(REG_IRQ_ENABLE, 16'h000F);
        expect_reg(REG_IRQ_ENABLE, 16'h000F, 16'h000F, "IRQ_ENABLE");
        expect_irq(0, "with nothing pending");
        spi_write(REG_IRQ_ENABLE, 16'h0000);
        expect_reg(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, "IRQ_ENABLE cleared");
        for (k = 0; k < 6; k = k + 1)
            spi_write(REG_MODE0 + k, 16'h1111 * (k + 1) ^ 16'h8001);
        for (k = 0; k < 6; k = k + 1)
            expect_reg(REG_MODE0 + k, 16'hFFFF, 16'h1111 * (k + 1) ^ 16'h8001, $sformatf("MODE%0d", k));

        // alternating frames at the minimum spacing
        phase = "spi, back-to-back frames";
        for (k = 0; k < 8; k = k + 1) begin
            spi_write(REG_MODE0 + 7'd4, 16'h0001 << (2 * k) | 16'h8000 >> k);
            expect_reg(REG_MODE0 + 7'd4, 16'hFFFF, 16'h0001 << (2 * k) | 16'h8000 >> k, "MODE4 right after its write");
        end

        // bits after the sixteenth data bit
        phase = "spi, long and cut frames";
        spi_frame({1'b0, REG_MODE0, 16'h3C5A, 8'hFF}, 32, 0, 0, unused);
        expect_reg(REG_MODE0, 16'hFFFF, 16'h3C5A, "MODE0 after a frame with trailing bits");
        spi_frame({1'b0, REG_MODE0 + 7'd1, 16'h5A3C, 8'h00}, 24, 1, 0, unused);
        expect_reg(REG_MODE0 + 7'd1, 16'hFFFF, 16'h5A3C, "MODE1 after a write cut after its last bit");

        // abandoned frames
        phase = "spi, abandoned frames";
        spi_frame({1'b0, REG_MODE0 + 7'd1, 16'hFFFF, 8'h00}, 4, 1, 0, unused);
        spi_frame({1'b0, REG_MODE0 + 7'd1, 16'hFFFF, 8'h00}, 7, 1, 0, unused);
        spi_frame({1'b0, REG_MODE0 + 7'd1, 16'h0000, 8'h00}, 12, 1, 0, unused);
        spi_frame({1'b0, REG_MODE0 + 7'd1, 16'h0000, 8'h00}, 23, 1, 0, unused);
        spi_frame({1'b1, REG_MODE0 + 7'd1, 8'h00, 16'h0000}, 20, 1, 1, unused);
        expect_reg(REG_MODE0 + 7'd1, 16'hFFFF, 16'h5A3C, "MODE1 after abandoned frames");
        spi_frame({1'b0, REG_CTRL, 16'h0003, 8'h00}, 23, 1, 0, unused);
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL after an abandoned write");
        expect_reg(REG_STATUS, 16'h000F, 16'h0000, "STATUS after an abandoned write");

        // BIST start is a one-shot, so a cut frame that starts it must start it once
        phase = "spi, cut frame starting BIST";
        spi_write(REG_CTRL, 16'h0004);
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL after a refused BIST start");
        expect_reg(REG_STATUS, 16'h0078, 16'h0040, "STATUS after a refused BIST start");
        spi_write(REG_CTRL, 16'h0001);
        bist_start = $realtime;
        spi_frame({1'b0, REG_CTRL, 16'h0005, 8'h00}, 24, 1, 0, unused);
        value = 0;
        k = 0;
        while (!value[4] && k < 2000) begin
            spi_read(REG_STATUS, value);
            k = k + 1;
        end
        bist_span = $realtime - bist_start;
        if (!value[4])
            bench_error("BIST started by a cut frame never finished");
        spi_write(REG_IRQ_STATUS, 16'h0008);
        #(bist_span * 1.5 + 5000.0);
        expect_reg(REG_IRQ_STATUS, 16'h0008, 16'h0000, "IRQ_STATUS[3] after one BIST start");
        expect_reg(REG_STATUS, 16'h0078, 16'h0010, "STATUS after one BIST");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0001, "CTRL after BIST");
        spi_write(REG_CTRL, 16'h0000);
        wait_restart(100);
    endtask

    // a tag whose frame byte is refused while the ingress FIFO is down goes
    // with its instant, so the restart must wait for the first tag of the
    // loaded case. instants from three before its second tag are played, with
    // CTRL[0] set at the first and BIST, if asked for, started about 600
    // cycles ahead of the tagged frame byte; untagged instants follow the
    // release.
    task automatic lose_refused_tag(input bit bist, output [15:0] errors_base);
        reg [15:0] status;
        int tag_instant;
        tag_instant = tag_group[1];
        phase = bist ? "bist over a tag" : "datapath reset over a tag";
        spi_read(REG_FRAME_ERRORS, errors_base);
        player_group = 0;
        fork
            play_groups(tag_instant - 3, tag_instant + 6, INSTANT_CYCLES, 0, 0);
            begin
                #(64 * port_period_ns);
                spi_write(REG_CTRL, 16'h0001);
                if (bist) begin
                    // a write frame takes about 70 port_clk cycles
                    while (player_cycle < play_start + 3 * INSTANT_CYCLES - 670)
                        #(4 * port_period_ns);
                    spi_write(REG_CTRL, 16'h0005);
                    wait_bist_done(status);
                    if (status[5])
                        bench_error("STATUS shows BIST fail in the run over a tag");
                end else begin
                    while (player_group < 6)
                        #(16 * port_period_ns);
                end
                spi_write(REG_CTRL, 16'h0000);
            end
        join
        expect_reg(REG_STATUS, 16'h008F, 16'h0000, "STATUS after untagged instants past the restart");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT before the next tag");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base, "FRAME_ERRORS before the next tag");
        if (sb_count != 0)
            bench_error($sformatf("%0d soft bits arrived before the next tag", sb_count));
        phase = case_name;
    endtask

    // slot_sync rises in a reset and is still high when the port leaves it.
    // that rise tags nothing, so the restart waits for the next real tag, 80
    // instants after the tag lost in the reset. untagged instants of the
    // loaded case are played up to it, and the caller then plays the case
    // from its first tag. the reset is CTRL[1] (set about two instants before
    // the tagged frame byte) or rst_n (low from 300 cycles before it), and
    // either ends about 200 cycles after that byte.
    task automatic reset_under_slot_sync(input bit chip, output [15:0] errors_base);
        int frame;
        phase = chip ? "rst_n under slot_sync" : "port reset under slot_sync";
        if (chip)
            errors_base = 16'h0000;
        else
            spi_read(REG_FRAME_ERRORS, errors_base);
        player_group = 0;
        fork
            play_groups(0, 82, INSTANT_CYCLES, 0, 1);
            begin
                #1;
                frame = play_start + 2 * INSTANT_CYCLES;
                slot_rise_at = frame - 80;
                slot_fall_at = frame + 670;
                if (chip) begin
                    pin_reset_at = frame - 300;
                    pin_release_at = frame + 200;
                    wait_player(pin_release_at + 8);
                    wait_restart(100);
                    write_modes(0);
                end else begin
                    wait_player(play_start + 64);
                    spi_write(REG_CTRL, 16'h0002);

                    // a write frame takes about 70 port_clk cycles
                    wait_player(frame + 130);
                    spi_write(REG_CTRL, 16'h0000);
                end
            end
        join
        expect_reg(REG_STATUS, 16'h008F, 16'h0000, "STATUS 79 instants after the tag lost in the reset");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT before the next tag");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base, "FRAME_ERRORS before the next tag");
        if (sb_count != 0)
            bench_error($sformatf("%0d soft bits arrived before the next tag", sb_count));
        phase = case_name;
    endtask

    // soft reset in mid-traffic, then a restart
    task automatic test_soft_reset(input bit port);
        reg [15:0] value;
        reg [15:0] ctrl_bit;
        reg [15:0] dropped_before;
        reg [15:0] dropped_during;
        reg [15:0] errors_base;
        ctrl_bit = port ? 16'h0002 : 16'h0001;
        begin_case("workload", INSTANT_CYCLES);
        playing = 1;
        fork
            play_case_now(INSTANT_CYCLES, 0);
        join_none
        while (sb_count < (RESET_ROUND - 1) * BITS_PER_ROUND && playing)
            @(negedge port_clk);
        spi_read(REG_RX_DROPPED, dropped_before);

        // the write lands about 80 soft bits into the round
        while (sb_count < RESET_ROUND * BITS_PER_ROUND + 8 && playing)
            @(negedge port_clk);
        if (!playing)
            bench_error("case workload ended before the reset");
        phase = port ? "port reset" : "datapath reset";
        hold_check = 0;
        spi_write(REG_CTRL, ctrl_bit);
        repeat (24) @(negedge port_clk);
        quiet = 1;
        repeat (200) @(negedge port_clk);
        player_stop = 1;
        while (playing)
            #(16 * port_period_ns);
        player_stop = 0;
        expect_reg(REG_STATUS, ctrl_bit, ctrl_bit, "STATUS during the soft reset");
        spi_read(REG_RX_DROPPED, dropped_during);
        if (dropped_during <= dropped_before)
            bench_error($sformatf("RX_DROPPED went from %0d to %0d over bytes sent in reset", dropped_before, dropped_during));

        // release, with one byte in the first port_clk cycle after the write
        fork
            spi_write(REG_CTRL, 16'h0000);
            begin
                @(spi_last_edge);
                @(negedge port_clk);
                rx_data = 8'h5A;
                rx_frame = 0;
                rx_valid = 1;
                @(negedge port_clk);
                rx_valid = 0;
            end
        join
        expect_reg(REG_RX_DROPPED, 16'hFFFF, dropped_during + 16'd1, "RX_DROPPED after the byte at release");
        wait_restart(100);
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT after the restart");

        begin_case("restart", INSTANT_CYCLES);
        quiet = 0;
        if (port)
            reset_under_slot_sync(0, errors_base);
        else
            lose_refused_tag(0, errors_base);
        hold_check = 1;
        play_case_now(INSTANT_CYCLES, 0);
        finish_stream(INSTANT_CYCLES);
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after case restart");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base, "FRAME_ERRORS after a tag refused in reset");
    endtask

    task automatic wait_bist_done(output [15:0] status);
        int polls;
        polls = 0;
        status = 16'h0008;
        while (!status[4] && polls < 2000) begin
            spi_read(REG_STATUS, status);
            if (status[3] && !status[0])
                bench_error($sformatf("STATUS %04h shows the datapath up while BIST is busy", status));
            polls = polls + 1;
        end
        if (!status[4])
            bench_error("BIST did not finish");
    endtask

    task automatic test_bist;
        reg [15:0] status;
        reg [15:0] errors_base;
        real started;
        real bist_span;
        bit reported;
        allow_ns(2.0e7);
        phase = "bist, refused start";
        wait_restart(100);
        spi_write(REG_IRQ_ENABLE, 16'h0008);
        spi_write(REG_CTRL, 16'h0004);
        expect_reg(REG_STATUS, 16'h007F, 16'h0040, "STATUS after a start with CTRL[0] clear");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, "CTRL after a refused start");
        #20000;
        expect_reg(REG_STATUS, 16'h007F, 16'h0040, "STATUS 20 us after a refused start");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after a refused start");
        expect_irq(0, "after a refused start");

        phase = "bist, first run";
        quiet = 1;
        spi_write(REG_CTRL, 16'h0001);
        expect_reg(REG_STATUS, 16'h0001, 16'h0001, "STATUS with CTRL[0] set");
        started = $realtime;
        spi_write(REG_CTRL, 16'h0005);
        expect_reg(REG_STATUS, 16'h0079, 16'h0009, "STATUS after an accepted start");
        wait_bist_done(status);
        bist_span = $realtime - started;
        $display("note: BIST done within %0.1f us", bist_span / 1000.0);
        if (status[5])
            bench_error("STATUS shows BIST fail");
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0008, "IRQ_STATUS after BIST");
        expect_irq(1, "after BIST with IRQ_ENABLE[3]");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0001, "CTRL after BIST");
        spi_write(REG_IRQ_STATUS, 16'h0008);
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after clearing bit 3");
        expect_irq(0, "after clearing IRQ_STATUS[3]");

        // CTRL[0] cleared while BIST is busy
        phase = "bist, second run";
        spi_write(REG_CTRL, 16'h0005);
        spi_write(REG_CTRL, 16'h0000);
        spi_read(REG_STATUS, status);
        if (!status[3])
            bench_error($sformatf("BIST was no longer busy when CTRL[0] was cleared, STATUS %04h", status));
        if (!status[0])
            bench_error($sformatf("STATUS %04h shows the datapath up while BIST is busy", status));
        wait_bist_done(status);
        if (status[5])
            bench_error("STATUS shows BIST fail in the second run");
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL after the second run");
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0008, "IRQ_STATUS after the second run");
        wait_restart(100);
        expect_reg(REG_STATUS, 16'h007F, 16'h0010, "STATUS after the restart");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT after the restart");

        quiet = 0;
        begin_case("restart", INSTANT_CYCLES);
        lose_refused_tag(1, errors_base);
        play_case_now(INSTANT_CYCLES, 0);
        finish_stream(INSTANT_CYCLES);
        expect_reg(REG_STATUS, 16'h00FF, 16'h0090, "STATUS after case restart");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base, "FRAME_ERRORS after a tag refused in BIST");

        // a start in the write that sets CTRL[0] is refused, and the datapath
        // is held down as by any write of CTRL[0]
        phase = "bist, start with the write of CTRL[0]";
        spi_write(REG_IRQ_STATUS, 16'h0008);
        quiet = 1;
        spi_write(REG_CTRL, 16'h0005);
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0001, "CTRL after a start written with CTRL[0]");
        started = $realtime;
        reported = 0;
        while ($realtime - started < 1.5 * bist_span + 5000.0) begin
            spi_read(REG_STATUS, status);
            if ((status & 16'h0059) != 16'h0051 && !reported) begin
                bench_error($sformatf("STATUS %04h after a start written with CTRL[0], expected 0051 under mask 0059", status));
                reported = 1;
            end
        end
        expect_reg(REG_IRQ_STATUS, 16'h0008, 16'h0000, "IRQ_STATUS[3] after a start written with CTRL[0]");
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, "BIST_FAIL after a start written with CTRL[0]");
        spi_write(REG_CTRL, 16'h0000);
        wait_restart(100);
        quiet = 0;
    endtask

    // stuck-at faults on one macro's read data, planted by tb/macro_models.sv
    task automatic plant_fault(input string place, input bit level);
        bench_faults::place = place;
        bench_faults::level = level;
        bench_faults::serial = bench_faults::serial + 1;
        #1;
        if (bench_faults::planted != 1)
            bench_abort($sformatf("%0d macros took the fault for %s", bench_faults::planted, place));
    endtask

    task automatic remove_fault;
        bench_faults::place = "";
        bench_faults::serial = bench_faults::serial + 1;
        #1;
        if (bench_faults::planted != 0)
            bench_abort($sformatf("%0d macros kept their fault", bench_faults::planted));
    endtask

    // BIST with one faulty macro: BIST fail and exactly that macro's bit
    task automatic run_faulty_bist(input string place, input bit level, input [15:0] fail_bit);
        reg [15:0] status;
        phase = {"bist fault, ", place};
        plant_fault(place, level);
        spi_write(REG_CTRL, 16'h0005);
        expect_reg(REG_STATUS, 16'h0079, 16'h0009, "STATUS after an accepted start");
        wait_bist_done(status);
        if (!status[5])
            bench_error($sformatf("STATUS %04h shows no BIST fail with %s stuck at %b", status, place, level));
        expect_reg(REG_BIST_FAIL, 16'hFFFF, fail_bit, $sformatf("BIST_FAIL with %s faulty", place));
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0008, "IRQ_STATUS after a failing BIST");
        expect_irq(1, "after a failing BIST with IRQ_ENABLE[3]");
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0001, "CTRL after a failing BIST");
        spi_write(REG_IRQ_STATUS, 16'h0008);
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, "IRQ_STATUS after clearing bit 3");
        expect_irq(0, "after clearing IRQ_STATUS[3]");
        remove_fault;
    endtask

    // BIST_FAIL bit order: window0..2, context, survivor0..1, softbit0..1
    task automatic test_bist_fault;
        allow_ns(1.0e7);
        phase = "bist fault, restart";
        wait_restart(100);
        spi_write(REG_IRQ_ENABLE, 16'h0008);
        quiet = 1;
        spi_write(REG_CTRL, 16'h0001);
        expect_reg(REG_STATUS, 16'h0001, 16'h0001, "STATUS with CTRL[0] set");
        run_faulty_bist("u_survivor0.u_macro", 1'b1, 16'h0010);
        run_faulty_bist("u_softbit1.u_macro", 1'b0, 16'h0080);

        // the fault is gone; the fail status stays until the next start
        phase = "bist fault, restart after the fault";
        spi_write(REG_CTRL, 16'h0000);
        wait_restart(100);
        expect_reg(REG_STATUS, 16'h007F, 16'h0030, "STATUS after the restart");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT after the restart");
        quiet = 0;
        run_case("restart", INSTANT_CYCLES, 0);
        expect_reg(REG_STATUS, 16'h00FF, 16'h00B0, "STATUS after case restart");
    endtask

    task automatic test_overflow;
        reg [15:0] rounds;
        reg [15:0] dropped;
        begin_case("overflow", INSTANT_CYCLES);
        overflow_mode = 1;
        playing = 1;
        fork
            play_case_now(INSTANT_CYCLES, 0);
        join_none
        while (sb_count < (ERASURE_ROUNDS + 1) * BITS_PER_ROUND && playing)
            @(negedge port_clk);

        // hold until well over a FIFO's worth of rounds has started
        phase = "overflow, held";
        ready_mode = READY_HELD;
        rounds = 0;
        while (playing && rounds < ERASURE_ROUNDS + 1 + FIFO_ROUNDS + 8 && player_group < case_groups - 8) begin
            #20000;
            spi_read(REG_ROUND_COUNT, rounds);
        end
        $display("note: sb_ready released at ROUND_COUNT %0d", rounds);
        ready_mode = READY_ALWAYS;
        phase = "overflow, released";
        finish_stream(INSTANT_CYCLES);

        rounds_missing = rounds_missing + case_rounds - next_round;
        if (block_fill != 0)
            bench_error($sformatf("a partial round of %0d soft bits was left", block_fill));
        spi_read(REG_OVERFLOW_ROUNDS, dropped);
        $display("note: %0d rounds received, %0d missing, OVERFLOW_ROUNDS %0d", rounds_received, rounds_missing, dropped);
        if (dropped == 0)
            bench_error("OVERFLOW_ROUNDS is 0, the hold did not overflow the FIFO");
        if (dropped != rounds_missing)
            bench_error($sformatf("OVERFLOW_ROUNDS %0d but %0d rounds missing", dropped, rounds_missing));
        expect_reg(REG_IRQ_STATUS, 16'h0004, 16'h0004, "IRQ_STATUS[2] after dropped rounds");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS after case overflow");
    endtask

    // chip reset in test mode
    localparam int FLOOD_BYTES = 16400;

    task automatic send_frame_bytes(input int count);
        int k;
        for (k = 0; k < count; k = k + 1) begin
            @(negedge port_clk);
            rx_data = k[7:0];
            rx_frame = 1;
            rx_valid = 1;
        end
        @(negedge port_clk);
        rx_valid = 0;
        rx_frame = 0;
    endtask

    // rst_n released three cycles before a tagged frame byte, with slot_sync
    // risen in the reset and still high. that instant is refused and the rise
    // tags nothing, so two untagged instants later the chip is still
    // unsynchronized, and the next tag synchronizes it.
    task automatic release_before_tag;
        int frame;
        phase = "rst_n released before a tag";
        clear_checker;
        player_group = 0;
        fork
            play_groups(0, 4, INSTANT_CYCLES, 0, 1);
            begin
                #1;
                frame = play_start + INSTANT_CYCLES;
                pin_reset_at = frame - 300;
                pin_release_at = frame - 3;
                slot_rise_at = frame - 80;
                slot_fall_at = frame + 670;
            end
        join
        wait_restart(100);
        expect_reg(REG_STATUS, 16'h00FF, 16'h0000, "STATUS two instants after the release");
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, "ROUND_COUNT two instants after the release");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS two instants after the release");
        if (sb_count != 0)
            bench_error($sformatf("%0d soft bits arrived before the next tag", sb_count));

        phase = "rst_n released before a tag, next tag";
        play_groups(0, 1, INSTANT_CYCLES, 0, 0);
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after the next tag");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, "FRAME_ERRORS after the next tag");
    endtask

    // every register at its reset value, with the datapath restarted
    task automatic expect_reset_registers(input string when);
        int k;
        expect_reg(REG_ID, 16'hFFFF, 16'h4852, {"ID ", when});
        expect_reg(REG_CTRL, 16'hFFFF, 16'h0000, {"CTRL ", when});
        expect_reg(REG_STATUS, 16'hFFFF, 16'h0000, {"STATUS ", when});
        expect_reg(REG_IRQ_STATUS, 16'hFFFF, 16'h0000, {"IRQ_STATUS ", when});
        expect_reg(REG_IRQ_ENABLE, 16'hFFFF, 16'h0000, {"IRQ_ENABLE ", when});
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, 16'h0000, {"FRAME_ERRORS ", when});
        expect_reg(REG_RX_DROPPED, 16'hFFFF, 16'h0000, {"RX_DROPPED ", when});
        expect_reg(REG_OVERFLOW_ROUNDS, 16'hFFFF, 16'h0000, {"OVERFLOW_ROUNDS ", when});
        for (k = 0; k < 6; k = k + 1)
            expect_reg(REG_MODE0 + k, 16'hFFFF, 16'h0000, $sformatf("MODE%0d %s", k, when));
        expect_reg(REG_BIST_FAIL, 16'hFFFF, 16'h0000, {"BIST_FAIL ", when});
        expect_reg(REG_ROUND_COUNT, 16'hFFFF, 16'h0000, {"ROUND_COUNT ", when});
        expect_reg(REG_SYMBOL_CYCLES, 16'hFFFF, 16'h0000, {"SYMBOL_CYCLES ", when});
        expect_irq(0, when);
    endtask

    task automatic test_chip_reset;
        int k;
        reg [15:0] errors_base;
        allow_ns(3.0e6);
        phase = "chip reset, cut instants";
        wait_restart(100);
        spi_write(REG_IRQ_ENABLE, 16'h000F);
        for (k = 0; k < 6; k = k + 1)
            spi_write(REG_MODE0 + k, 16'h0101 << k);

        // each frame byte after the first cuts the instant before it; the
        // count runs past 16,384 so that the upper counter bits hold ones
        send_frame_bytes(FLOOD_BYTES);
        #1000;
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, FLOOD_BYTES - 1, "FRAME_ERRORS after back-to-back frame bytes");
        expect_reg(REG_IRQ_STATUS, 16'h0001, 16'h0001, "IRQ_STATUS[0] after the cut instants");
        expect_irq(1, "with IRQ_ENABLE set and framing errors pending");

        // in test mode rst_n drives every reset straight from the pin. core_clk
        // is stopped around the pulse, so no edge helps a flop clear
        phase = "chip reset, pulse";
        core_clk_held = 1;
        #(2.0 * core_period_ns);
        test_mode = 1;
        #20;
        rst_n = 0;
        #100;
        rst_n = 1;
        #20;
        core_clk_held = 0;

        // leave test mode only once both reset synchronizers have released
        #(8.0 * port_period_ns);
        test_mode = 0;

        phase = "chip reset, registers";
        wait_restart(100);
        expect_reset_registers("after the reset");

        // rst_n pulsed inside a frame that spi_sck has clocked, released while
        // spi_csn is low. The frame writes MODE0, and its bits from edge 6 on
        // form a whole write of 0x0002 to CTRL, which must be ignored like the
        // rest of the frame. CTRL[0] holds the datapath down before the frame,
        // so the restart after it shows that the datapath came back
        phase = "chip reset inside an spi frame";
        spi_write(REG_IRQ_ENABLE, 16'h000F);
        for (k = 0; k < 6; k = k + 1)
            spi_write(REG_MODE0 + k, 16'h0101 << k);
        spi_write(REG_CTRL, 16'h0001);
        expect_reg(REG_STATUS, 16'h0001, 16'h0001, "STATUS[0] before the frame");
        spi_frame_with_reset({1'b0, REG_MODE0, 16'h0800, 8'h10}, 32, 500.0, 5, 100.0, 300.0);
        #300;
        wait_restart(100);
        expect_reset_registers("after rst_n inside a write frame");

        // the same at 10 MHz, with rst_n low over rising edge 11 of a write
        // of MODE1 whose edges 12 to 19 read as a read command for ID
        spi_write(REG_MODE0 + 7'd1, 16'h1234);
        spi_frame_with_reset({1'b0, REG_MODE0 + 7'd1, 16'hB00B, 8'h00}, 30, SPI_HALF_NS, 10, 10.0, 160.0);
        wait_restart(100);
        expect_reset_registers("after rst_n over an edge of a write frame");

        // rst_n over a tag in traffic, then case restart up to its first data round
        load_case("restart");
        trim_case(ERASURE_ROUNDS + 1);
        clear_checker;
        allow_ns(1.5 * (case_groups + 100) * INSTANT_CYCLES * port_period_ns + 2.0e6);
        reset_under_slot_sync(1, errors_base);
        play_case_now(INSTANT_CYCLES, 0);
        finish_stream(INSTANT_CYCLES);
        expect_reg(REG_STATUS, 16'h00FF, 16'h0080, "STATUS after case restart");
        expect_reg(REG_FRAME_ERRORS, 16'hFFFF, errors_base, "FRAME_ERRORS after case restart");

        release_before_tag;
    endtask

    // main sequence
    string test_name;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("cases=%s", case_root))
            case_root = "tests/cases";
        // falling edges at the start so that every asynchronous reset acts
        #1;
        rst_n = 0;
        #1;
        spi_csn = 1;
        #298;
        rst_n = 1;
        checker_on = 1;
        #20;
        case (test_name)
            "workload": test_workload;
            "backtoback": test_backtoback;
            "noisy": test_clean_case("noisy");
            "slots": test_clean_case("slots");
            "framing": test_framing;
            "spi": test_spi;
            "dp_reset": test_soft_reset(0);
            "port_reset": test_soft_reset(1);
            "bist": test_bist;
            "bist_fault": test_bist_fault;
            "overflow": test_overflow;
            "chip_reset": test_chip_reset;
            default: bench_error($sformatf("unknown test %s", test_name));
        endcase
        if (error_count == 0) begin
            $display("test %s done at %0.0f ns", test_name, $realtime);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        end
        $finish;
    end

endmodule
