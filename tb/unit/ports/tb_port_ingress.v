`timescale 1ns/1ps
module tb_port_ingress;

    reg         port_clk = 1'b0;
    reg         port_rst_n = 1'b0;
    reg         pp_rst_n = 1'b0;
    reg  [7:0]  rx_data = 8'd0;
    reg         rx_valid = 1'b0;
    reg         rx_frame = 1'b0;
    reg         slot_sync = 1'b0;
    reg         fifo_wr_full = 1'b0;
    reg         fifo_wr_down = 1'b0;
    wire        fifo_wr_en;
    wire [49:0] fifo_wr_data;
    wire [15:0] frame_errors_gray;
    wire [15:0] rx_dropped_gray;

    port_ingress dut (
        .port_clk          (port_clk),
        .pp_rst_n          (pp_rst_n),
        .port_rst_n        (port_rst_n),
        .rx_data           (rx_data),
        .rx_valid          (rx_valid),
        .rx_frame          (rx_frame),
        .slot_sync         (slot_sync),
        .fifo_wr_en        (fifo_wr_en),
        .fifo_wr_data      (fifo_wr_data),
        .fifo_wr_full      (fifo_wr_full),
        .fifo_wr_down      (fifo_wr_down),
        .frame_errors_gray (frame_errors_gray),
        .rx_dropped_gray   (rx_dropped_gray)
    );

    always #17.36 port_clk = ~port_clk;

    function [15:0] to_binary;
        input [15:0] gray;
        integer i;
        begin
            to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1) begin
                to_binary[i] = to_binary[i + 1] ^ gray[i];
            end
        end
    endfunction

    integer errors = 0;
    integer seed = 5;
    integer inject = 0;
    integer exp_errors = 0;
    integer exp_dropped = 0;
    integer gaps = 1;

    // expected FIFO words, markers and records
    reg  [49:0] expected [0:4095];
    integer     head = 0;
    integer     tail = 0;
    integer     written = 0;
    integer     markers = 0;

    always @(posedge port_clk) begin
        if (fifo_wr_en && !fifo_wr_full) begin
            written = written + 1;
            markers = markers + fifo_wr_data[48];
            if (head == tail) begin
                $display("ERROR: unexpected word %h at %0t", fifo_wr_data, $time);
                errors = errors + 1;
            end else begin
                if (fifo_wr_data !== expected[head % 4096]) begin
                    $display("ERROR: word %h, expected %h at %0t", fifo_wr_data, expected[head % 4096], $time);
                    errors = errors + 1;
                end
                head = head + 1;
            end
        end
    end

    // a marker goes out in the cycle after its frame byte reaches the pins,
    // and a record in the cycle after its last byte
    reg frame_byte_q = 1'b0;
    reg data_byte_q = 1'b0;

    always @(posedge port_clk) begin
        if (fifo_wr_en && (fifo_wr_data[48] ? !frame_byte_q : !data_byte_q)) begin
            $display("ERROR: %0s written without its byte at %0t", fifo_wr_data[48] ? "marker" : "record", $time);
            errors = errors + 1;
        end
        if (fifo_wr_en && frame_byte_q && !fifo_wr_data[48]) begin
            $display("ERROR: record %h written for a frame byte at %0t", fifo_wr_data, $time);
            errors = errors + 1;
        end
        frame_byte_q <= rx_valid && rx_frame;
        data_byte_q  <= rx_valid && !rx_frame;
    end

    function integer bits_set;
        input [15:0] value;
        integer k;
        begin
            bits_set = 0;
            for (k = 0; k < 16; k = k + 1) begin
                bits_set = bits_set + value[k];
            end
        end
    endfunction

    // the counters must cross as Gray code; the chip reset clears them
    reg [15:0] errors_prev = 16'd0;
    reg [15:0] dropped_prev = 16'd0;

    always @(posedge port_clk) begin
        #1;
        if (port_rst_n && (bits_set(frame_errors_gray ^ errors_prev) > 1 || bits_set(rx_dropped_gray ^ dropped_prev) > 1)) begin
            $display("ERROR: counter changed in more than one bit at %0t", $time);
            errors = errors + 1;
        end
        errors_prev  = frame_errors_gray;
        dropped_prev = rx_dropped_gray;
    end

    function [7:0] byte_value;
        input integer instant;
        input integer channel;
        input integer index;
        begin
            byte_value = (instant * 37 + channel * 11 + index * 5 + 3) & 8'hff;
        end
    endfunction

    function [47:0] record_value;
        input integer instant;
        input integer channel;
        integer k;
        begin
            record_value = 48'd0;
            for (k = 0; k < 6; k = k + 1) begin
                record_value = {record_value[39:0], byte_value(instant, channel, k)};
            end
        end
    endfunction

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(negedge port_clk);
        end
    endtask

    task send_byte;
        input [7:0] value;
        input       frame;
        begin
            if (gaps != 0) begin
                while (($random(seed) & 3) == 0) begin
                    @(negedge port_clk);
                    rx_valid = 1'b0;
                    rx_frame = 1'b0;
                    rx_data  = $random(seed);
                end
            end
            @(negedge port_clk);
            rx_valid = 1'b1;
            rx_frame = frame;
            rx_data  = value;
            @(negedge port_clk);
            rx_valid = 1'b0;
            rx_frame = 1'b0;
        end
    endtask

    task expect_word;
        input [49:0] word;
        begin
            expected[tail % 4096] = word;
            tail = tail + 1;
        end
    endtask

    task expect_marker;
        input tag;
        begin
            expect_word({tag, 1'b1, 48'd0});
        end
    endtask

    // records of channels first to last - 1
    task expect_records;
        input integer instant;
        input integer first;
        input integer last;
        integer c;
        begin
            for (c = first; c < last; c = c + 1) begin
                expect_word({2'b00, record_value(instant, c)});
            end
        end
    endtask

    // bytes of one instant from byte first to byte last - 1; words expected
    // only where told
    task send_bytes;
        input integer instant;
        input integer first;
        input integer last;
        integer n;
        begin
            for (n = first; n < last; n = n + 1) begin
                send_byte(byte_value(instant, n / 6, n % 6), n == 0);
            end
        end
    endtask

    task send_instant;
        input integer instant;
        input         tag;
        begin
            expect_marker(tag);
            expect_records(instant, 0, 96);
            send_bytes(instant, 0, 576);
        end
    endtask

    // an instant whose frame byte is taken at the delay-th rising edge from now
    task send_instant_at;
        input integer delay;
        input integer instant;
        input         tag;
        begin
            expect_marker(tag);
            expect_records(instant, 0, 96);
            idle(delay - 1);
            rx_valid = 1'b1;
            rx_frame = 1'b1;
            rx_data  = byte_value(instant, 0, 0);
            send_bytes(instant, 1, 576);
        end
    endtask

    // bytes first to last - 1 against a full FIFO, which fills once the
    // write of the byte before is done and frees two cycles after the last
    task send_bytes_full;
        input integer instant;
        input integer first;
        input integer last;
        begin
            idle(1);
            fifo_wr_full = 1'b1;
            send_bytes(instant, first, last);
            idle(2);
            fifo_wr_full = 1'b0;
        end
    endtask

    // a byte on the next cycle, held until send_byte or drive_byte follows
    task drive_byte;
        input [7:0] value;
        input       frame;
        begin
            @(negedge port_clk);
            rx_valid = 1'b1;
            rx_frame = frame;
            rx_data  = value;
        end
    endtask

    // the record of the last byte sent leaves before the reset
    task enter_reset;
        input chip;
        begin
            idle(4);
            pp_rst_n = 1'b0;
            if (chip) begin
                port_rst_n  = 1'b0;
                exp_errors  = 0;
                exp_dropped = 0;
            end
        end
    endtask

    // the chip reset releases pp_rst_n a cycle after port_rst_n, as reset_ctrl does
    task leave_reset;
        input chip;
        begin
            if (chip) begin
                port_rst_n = 1'b1;
                idle(1);
            end
            pp_rst_n = 1'b1;
        end
    endtask

    task slot_edge;
        begin
            @(negedge port_clk);
            slot_sync = 1'b1;
            idle(3);
            slot_sync = 1'b0;
            idle(2);
        end
    endtask

    // a port soft reset and an accepted tag, after which a tag on any of
    // the next three instants is ignored
    task restart_tags;
        input integer instant;
        begin
            enter_reset(1'b0);
            idle(4);
            leave_reset(1'b0);
            idle(4);
            slot_edge;
            send_instant(instant, 1'b1);
        end
    endtask

    task check;
        input [8*24-1:0] name;
        begin
            idle(24);
            if (to_binary(frame_errors_gray) != exp_errors || to_binary(rx_dropped_gray) != exp_dropped) begin
                $display("ERROR: %0s: FRAME_ERRORS %0d RX_DROPPED %0d, expected %0d and %0d", name,
                         to_binary(frame_errors_gray), to_binary(rx_dropped_gray), exp_errors, exp_dropped);
                errors = errors + 1;
            end
            if (head != tail) begin
                $display("ERROR: %0s: %0d words missing", name, tail - head);
                errors = errors + 1;
                head = tail;
            end
            $display("%0s: errors %0d dropped %0d words %0d markers %0d", name, exp_errors, exp_dropped, written, markers);
        end
    endtask

    integer i;
    integer chip;
    integer hold;
    integer delay;
    integer rise;
    integer gap;

    initial begin
        if ($value$plusargs("inject=%d", inject)) begin
        end
        idle(3);
        port_rst_n = 1'b1;
        idle(2);
        pp_rst_n = 1'b1;
        idle(2);

        // bytes before the first rx_frame are dropped
        send_bytes(0, 1, 11);
        exp_dropped = exp_dropped + 10 + inject;
        send_instant(1, 1'b0);
        send_instant(2, 1'b0);
        check("assembly");

        // rx_frame inside a record cuts the instant
        expect_marker(1'b0);
        expect_records(3, 0, 2);
        send_bytes(3, 0, 15);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 3;
        expect_marker(1'b0);
        send_bytes(4, 0, 2);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 2;
        expect_marker(1'b0);
        send_bytes(40, 0, 1);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 1;
        send_instant(5, 1'b0);
        check("cut instant");

        // bytes after the 576th without rx_frame
        for (i = 0; i < 7; i = i + 1) begin
            send_byte(8'h55, 1'b0);
        end
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 7;
        send_instant(6, 1'b0);
        check("overrun");

        // a record that meets a full FIFO is lost, and so is the rest of its
        // instant although the FIFO has room again
        expect_marker(1'b0);
        expect_records(7, 0, 2);
        send_bytes(7, 0, 17);
        send_bytes_full(7, 17, 18);
        send_bytes(7, 18, 576);
        exp_dropped = exp_dropped + 6 * 94;
        send_instant(8, 1'b0);
        check("fifo full");

        // a marker that meets a full FIFO loses its whole instant
        send_bytes_full(130, 0, 1);
        send_bytes(130, 1, 576);
        exp_dropped = exp_dropped + 576;
        send_instant(131, 1'b0);

        // the last record of an instant
        expect_marker(1'b0);
        expect_records(132, 0, 95);
        send_bytes(132, 0, 575);
        send_bytes_full(132, 575, 576);
        exp_dropped = exp_dropped + 6;
        send_instant(133, 1'b0);

        // a full FIFO that no write meets loses nothing
        expect_marker(1'b0);
        expect_records(134, 0, 96);
        send_bytes(134, 0, 7);
        send_bytes_full(134, 7, 10);
        send_bytes(134, 10, 576);
        check("fifo full at a marker");

        // a spilled instant cut by the next frame byte, once with room for
        // its marker and once without
        expect_marker(1'b0);
        expect_records(135, 0, 3);
        send_bytes(135, 0, 18);
        send_bytes_full(135, 18, 24);
        send_bytes(135, 24, 40);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 6 + 12 + 4;
        expect_marker(1'b0);
        expect_records(136, 0, 1);
        send_bytes(136, 0, 6);
        send_bytes_full(136, 6, 12);
        send_bytes(136, 12, 15);
        send_bytes_full(137, 0, 1);
        send_bytes(137, 1, 576);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 6 + 3 + 576;
        send_instant(138, 1'b0);
        check("spill and cut");

        // FIFO down in mid-record: partial record and everything up to the
        // next rx_frame are dropped
        expect_marker(1'b0);
        expect_records(9, 0, 10);
        send_bytes(9, 0, 62);
        fifo_wr_down = 1'b1;
        send_bytes(9, 62, 100);
        fifo_wr_down = 1'b0;
        send_bytes(9, 100, 576);
        exp_dropped = exp_dropped + 576 - 60;
        send_instant(10, 1'b0);
        check("fifo down");

        // slot tags: first accepted, then every fourth instant only
        slot_edge;
        send_instant(10, 1'b1);
        send_instant(11, 1'b0);
        send_instant(12, 1'b0);
        slot_edge;
        send_instant(13, 1'b0);
        exp_errors = exp_errors + 1;
        slot_edge;
        send_instant(14, 1'b1);
        send_instant(15, 1'b0);
        send_instant(16, 1'b0);
        send_instant(17, 1'b0);
        slot_edge;
        send_instant(18, 1'b1);
        check("slot tags");

        // a tag stays with its marker when the instant is cut
        send_instant(19, 1'b0);
        send_instant(20, 1'b0);
        send_instant(21, 1'b0);
        slot_edge;
        expect_marker(1'b1);
        send_bytes(22, 0, 4);
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 4;
        send_instant(23, 1'b0);
        check("tag with a cut");

        // while the FIFO is down a tag waits for the next frame byte taken,
        // unless a frame byte is refused after it
        slot_edge;
        fifo_wr_down = 1'b1;
        send_bytes(25, 1, 7);
        fifo_wr_down = 1'b0;
        exp_dropped = exp_dropped + 6;
        send_instant(26, 1'b1);
        slot_edge;
        fifo_wr_down = 1'b1;
        send_bytes(27, 0, 20);
        fifo_wr_down = 1'b0;
        exp_dropped = exp_dropped + 20;
        send_instant(28, 1'b0);
        slot_edge;
        send_instant(29, 1'b1);
        check("tag with a refused byte");

        // the marker takes the tag before the FIFO goes down in its instant,
        // and the down state clears the tag phase
        send_instant(33, 1'b0);
        send_instant(34, 1'b0);
        send_instant(35, 1'b0);
        slot_edge;
        expect_marker(1'b1);
        send_bytes(30, 0, 3);
        fifo_wr_down = 1'b1;
        send_bytes(30, 3, 10);
        fifo_wr_down = 1'b0;
        send_bytes(30, 10, 576);
        exp_dropped = exp_dropped + 576;
        send_instant(31, 1'b0);
        slot_edge;
        send_instant(32, 1'b1);
        check("tag in fifo down");

        // a tag is lost with a marker that meets a full FIFO, and the tag
        // phase counts written markers only
        restart_tags(140);
        send_instant(141, 1'b0);
        send_instant(142, 1'b0);
        slot_edge;
        send_bytes_full(143, 0, 1);
        send_bytes(143, 1, 576);
        exp_dropped = exp_dropped + 576;
        send_instant(144, 1'b0);
        slot_edge;
        send_instant(145, 1'b1);
        check("tag on a lost marker");

        // port soft reset: the counters keep counting
        expect_marker(1'b0);
        expect_records(23, 0, 3);
        send_bytes(23, 0, 22);
        pp_rst_n = 1'b0;
        send_bytes(23, 22, 40);
        pp_rst_n = 1'b1;
        send_bytes(23, 40, 576);
        exp_dropped = exp_dropped + 576 - 18;
        slot_edge;
        send_instant(24, 1'b1);
        check("port soft reset");

        // slot_sync high across a release
        for (chip = 0; chip < 2; chip = chip + 1) begin
            for (hold = 1; hold < 9; hold = hold * 2) begin
                for (delay = 1; delay < 7; delay = delay + 1) begin
                    enter_reset(chip);
                    idle(2);
                    slot_sync = 1'b1;
                    idle(3);
                    leave_reset(chip);
                    fork
                        begin
                            idle(hold);
                            slot_sync = 1'b0;
                        end
                        send_instant_at(delay, 40 + delay, 1'b0);
                    join
                    send_instant(50 + hold, 1'b0);
                    slot_edge;
                    send_instant(60 + chip, 1'b1);
                end
            end
            check("slot high over release");
        end

        for (chip = 0; chip < 2; chip = chip + 1) begin
            for (rise = 1; rise < 6; rise = rise + 1) begin
                enter_reset(chip);
                idle(4);
                leave_reset(chip);
                fork
                    begin
                        idle(rise - 1);
                        slot_sync = 1'b1;
                        idle(4);
                        slot_sync = 1'b0;
                    end
                    send_instant_at(rise + 4, 70 + rise, rise > 1);
                join
                send_instant(76, 1'b0);
            end

            enter_reset(chip);
            idle(4);
            leave_reset(chip);
            fork
                begin
                    idle(1);
                    slot_sync = 1'b1;
                    idle(4);
                    slot_sync = 1'b0;
                end
                send_instant_at(1, 77, 1'b0);
            join
            send_instant(78, 1'b1);
            check("rise from edge 2 counts");
        end

        // slot_sync pulse inside a reset
        for (chip = 0; chip < 2; chip = chip + 1) begin
            for (gap = 0; gap < 4; gap = gap + 1) begin
                enter_reset(chip);
                idle(2);
                slot_sync = 1'b1;
                idle(1 + 2 * (gap % 2));
                slot_sync = 1'b0;
                idle(gap);
                leave_reset(chip);
                send_instant_at(1 + gap, 80 + gap, 1'b0);
                send_instant(84, 1'b0);
            end
            check("slot pulse in reset");
        end

        // ignored tag with a cut
        restart_tags(90);
        for (i = 1; i < 6; i = i + 1) begin
            slot_edge;
            expect_marker(1'b0);
            send_bytes(90 + i, 0, i);
            exp_errors  = exp_errors + 2;
            exp_dropped = exp_dropped + i;
            send_instant(96, 1'b0);
            check("ignored tag on a cut");
        end

        // ignored tags in a row
        restart_tags(100);
        for (i = 0; i < 4; i = i + 1) begin
            slot_edge;
            expect_marker(i == 3);
            send_bytes(101 + i, 0, 2 + i);
            exp_errors  = exp_errors + 1 + (i < 3);
            exp_dropped = exp_dropped + 2 + i;
        end
        send_instant(105, 1'b0);
        check("ignored tags in a row");

        // ignored tags among other errors
        restart_tags(110);

        // cuts on consecutive cycles
        slot_edge;
        for (i = 0; i < 4; i = i + 1) begin
            expect_marker(1'b0);
        end
        expect_marker(1'b0);
        expect_records(115, 0, 96);
        drive_byte(byte_value(111, 0, 0), 1'b1);
        drive_byte(byte_value(111, 0, 1), 1'b0);
        for (i = 112; i < 116; i = i + 1) begin
            drive_byte(byte_value(i, 0, 0), 1'b1);
        end
        send_bytes(115, 1, 576);
        exp_errors  = exp_errors + 5;
        exp_dropped = exp_dropped + 5;

        // bytes after the 576th
        for (i = 0; i < 3; i = i + 1) begin
            send_byte(8'h55, 1'b0);
        end
        exp_errors  = exp_errors + 1;
        exp_dropped = exp_dropped + 3;

        // tag on a whole instant
        slot_edge;
        send_instant(116, 1'b0);
        exp_errors = exp_errors + 1;

        // two cuts, one ignored tag
        slot_edge;
        expect_marker(1'b0);
        send_bytes(117, 0, 5);
        expect_marker(1'b0);
        expect_records(118, 0, 3);
        send_bytes(118, 0, 21);
        send_instant(119, 1'b0);
        exp_errors  = exp_errors + 3;
        exp_dropped = exp_dropped + 8;

        // tag cut on the second byte
        slot_edge;
        expect_marker(1'b0);
        expect_marker(1'b0);
        expect_records(121, 0, 96);
        drive_byte(byte_value(120, 0, 0), 1'b1);
        drive_byte(byte_value(121, 0, 0), 1'b1);
        send_bytes(121, 1, 576);
        exp_errors  = exp_errors + 2;
        exp_dropped = exp_dropped + 1;

        // aligned tag accepted
        slot_edge;
        send_instant(122, 1'b1);
        check("ignored tags mixed");

        // saturation; each frame byte cuts the instant of the one before
        gaps = 0;
        for (i = 0; i < 65600; i = i + 1) begin
            expect_marker(1'b0);
            send_byte(8'h00, 1'b1);
        end
        exp_errors  = 65535;
        exp_dropped = 65535;
        gaps = 1;
        check("saturation");

        if (errors == 0) begin
            $display("PASS tb_port_ingress");
        end else begin
            $display("FAIL tb_port_ingress %0d errors", errors);
        end
        $finish;
    end

endmodule
