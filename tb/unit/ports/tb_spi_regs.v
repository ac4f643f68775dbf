`timescale 1ns/1ps
module tb_spi_regs;

    reg         core_clk = 1'b0;
    reg         core_run = 1'b1;
    reg         rst_n = 1'b1;
    reg         spi_sck = 1'b0;
    reg         spi_csn = 1'b0;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;

    reg         dp_down = 1'b1;
    reg         port_down = 1'b1;
    reg         init_busy = 1'b0;
    reg         synced = 1'b0;
    reg         bist_busy = 1'b0;
    reg         bist_done = 1'b0;
    reg         bist_refused = 1'b0;
    reg  [7:0]  bist_fail = 8'd0;
    reg  [15:0] frame_errors_gray = 16'd0;
    reg  [15:0] rx_dropped_gray = 16'd0;
    reg         overflow_round = 1'b0;
    reg  [15:0] round_count = 16'd0;
    reg  [15:0] symbol_cycles = 16'd0;

    wire        core_rst_n;
    wire        req_toggle;
    wire        req_write;
    wire [6:0]  req_addr;
    wire [15:0] req_wdata;
    wire        ack_toggle;
    wire [15:0] rdata;
    wire        dp_soft;
    wire        port_soft;
    wire        bist_start;
    wire        bist_allowed;
    wire [95:0] channel_mode;
    wire        irq;

    always #4.34 core_clk = ~core_clk & core_run;

    reset_sync u_core_sync (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .sync_rst_n (core_rst_n)
    );

    spi_target dut_spi (
        .spi_sck    (spi_sck),
        .spi_csn    (spi_csn),
        .spi_mosi   (spi_mosi),
        .spi_miso   (spi_miso),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .req_toggle (req_toggle),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .ack_toggle (ack_toggle),
        .rdata      (rdata)
    );

    reg_file dut_regs (
        .clk               (core_clk),
        .core_rst_n        (core_rst_n),
        .req_toggle        (req_toggle),
        .req_write         (req_write),
        .req_addr          (req_addr),
        .req_wdata         (req_wdata),
        .ack_toggle        (ack_toggle),
        .rdata             (rdata),
        .dp_down           (dp_down),
        .port_down         (port_down),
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

    integer errors = 0;
    integer inject = 0;
    integer starts = 0;
    integer start_width = 0;
    integer widest_start = 0;
    reg [3:0] start_allowed = 4'd0;
    integer requests = 0;
    reg     toggle_prev = 1'b0;

    always @(posedge core_clk) begin
        if (bist_start) begin
            start_width = start_width + 1;
            start_allowed = {start_allowed[2:0], bist_allowed};
        end else begin
            if (start_width > 0) begin
                starts = starts + 1;
            end
            if (start_width > widest_start) begin
                widest_start = start_width;
            end
            start_width = 0;
        end
    end

    always @(req_toggle) begin
        requests = requests + 1;
    end

    // one SPI bit, mode 0, miso taken at the rising edge
    task spi_bit;
        input  value;
        output sample;
        begin
            spi_mosi = value;
            #50;
            sample = spi_miso;
            spi_sck = 1'b1;
            #50;
            spi_sck = 1'b0;
        end
    endtask

    task frame_start;
        begin
            #20;
            spi_csn = 1'b0;
            #30;
        end
    endtask

    task frame_end;
        begin
            #30;
            spi_csn = 1'b1;
            #300;
        end
    endtask

    task spi_write;
        input [6:0]  address;
        input [15:0] value;
        reg   [23:0] bits;
        reg          sample;
        integer      n;
        begin
            bits = {1'b0, address, value};
            frame_start;
            for (n = 23; n >= 0; n = n - 1) begin
                spi_bit(bits[n], sample);
            end
            frame_end;
        end
    endtask

    task spi_read;
        input  [6:0]  address;
        output [15:0] value;
        reg    [31:0] bits;
        reg    [31:0] seen;
        reg           sample;
        integer       n;
        begin
            bits = {1'b1, address, 24'd0};
            frame_start;
            for (n = 31; n >= 0; n = n - 1) begin
                spi_bit(bits[n], sample);
                seen[n] = sample;
            end
            frame_end;
            value = seen[15:0];
            if (seen[31:16] !== 16'd0) begin
                $display("ERROR: spi_miso not 0 before the read data: %h", seen[31:16]);
                errors = errors + 1;
            end
        end
    endtask

    task expect_read;
        input [6:0]  address;
        input [15:0] value;
        reg   [15:0] seen;
        begin
            spi_read(address, seen);
            if (seen !== (value ^ inject)) begin
                $display("ERROR: register %h reads %h, expected %h at %0t", address, seen, value ^ inject, $time);
                errors = errors + 1;
            end
        end
    endtask

    task core_cycles;
        input integer cycles;
        begin
            repeat (cycles) @(negedge core_clk);
        end
    endtask

    reg     sample;
    reg [15:0] value;
    integer n;

    initial begin
        if ($value$plusargs("inject=%d", inject)) begin
        end
        #1;
        rst_n   = 1'b0;
        spi_csn = 1'b1;
        #94;
        rst_n = 1'b1;

        // first frame after reset, then read back
        spi_write(7'h08, 16'ha5c3);
        expect_read(7'h08, 16'ha5c3);
        expect_read(7'h00, 16'h4852);
        expect_read(7'h02, 16'h0003);
        if (channel_mode !== {80'd0, 16'ha5c3}) begin
            $display("ERROR: channel_mode %h", channel_mode);
            errors = errors + 1;
        end

        // every mode register and the channel map
        spi_write(7'h0b, 16'h8001);
        spi_write(7'h0d, 16'h4000);
        if (channel_mode[48] !== 1'b1 || channel_mode[63] !== 1'b1 || channel_mode[94] !== 1'b1 ||
            $countones(channel_mode) != 11) begin
            $display("ERROR: channel_mode %h", channel_mode);
            errors = errors + 1;
        end
        expect_read(7'h0b, 16'h8001);
        expect_read(7'h0d, 16'h4000);

        // unlisted addresses read 0 and ignore writes
        spi_write(7'h11, 16'hffff);
        spi_write(7'h7f, 16'hffff);
        expect_read(7'h11, 16'h0000);
        expect_read(7'h7f, 16'h0000);

        // a write followed at once by spi_csn rising
        bits_write_then_csn(7'h09, 16'h1234);
        expect_read(7'h09, 16'h1234);

        // frames abandoned early issue nothing
        n = requests;
        frame_start;
        bits_partial({1'b0, 7'h09, 16'hffff}, 20);
        frame_end;
        frame_start;
        bits_partial({1'b1, 7'h09, 16'h0000}, 5);
        frame_end;
        if (requests != n) begin
            $display("ERROR: an abandoned frame issued a request");
            errors = errors + 1;
        end
        expect_read(7'h09, 16'h1234);

        // a read abandoned after its command byte is still served
        frame_start;
        bits_partial({1'b1, 7'h00, 16'h0000}, 12);
        frame_end;
        expect_read(7'h09, 16'h1234);

        // CTRL, BIST start pulse, STATUS
        spi_write(7'h01, 16'h0007);
        expect_read(7'h01, 16'h0003);
        if (dp_soft !== 1'b1 || port_soft !== 1'b1 || starts != 1 || widest_start != 1) begin
            $display("ERROR: CTRL outputs %b %b, %0d start pulses of up to %0d cycles", dp_soft, port_soft, starts, widest_start);
            errors = errors + 1;
        end

        // a start is judged by CTRL[0] before its write
        spi_write(7'h01, 16'h0005);
        spi_write(7'h01, 16'h0004);
        spi_write(7'h01, 16'h0004);
        if (starts != 4 || widest_start != 1 || start_allowed !== 4'b0110) begin
            $display("ERROR: %0d start pulses allowed %b, expected 4 allowed 0110", starts, start_allowed);
            errors = errors + 1;
        end
        spi_write(7'h01, 16'h0000);
        dp_down = 1'b0;
        port_down = 1'b0;
        init_busy = 1'b1;
        synced = 1'b1;
        bist_busy = 1'b1;
        bist_refused = 1'b1;
        bist_fail = 8'h24;
        round_count = 16'hbeef;
        symbol_cycles = 16'd152;
        expect_read(7'h02, 16'h00ec);
        expect_read(7'h0e, 16'h0024);
        expect_read(7'h0f, 16'hbeef);
        expect_read(7'h10, 16'd152);

        // interrupts
        spi_write(7'h04, 16'h000f);
        if (irq !== 1'b0) begin
            $display("ERROR: irq without a status bit");
            errors = errors + 1;
        end
        frame_errors_gray = 16'h0001;
        rx_dropped_gray = 16'h0001;
        @(negedge core_clk);
        rx_dropped_gray = 16'h0003;
        core_cycles(20);
        expect_read(7'h05, 16'd1);
        expect_read(7'h06, 16'd2);
        expect_read(7'h03, 16'h0003);
        if (irq !== 1'b1) begin
            $display("ERROR: irq low with status 3");
            errors = errors + 1;
        end
        bist_done = 1'b1;
        core_cycles(1);
        overflow_round = 1'b1;
        core_cycles(1);
        overflow_round = 1'b0;
        core_cycles(4);
        expect_read(7'h03, 16'h000f);
        expect_read(7'h07, 16'd1);

        // write 1 clears, an event in the same cycle wins
        spi_write(7'h03, 16'h0003);
        expect_read(7'h03, 16'h000c);
        overflow_round = 1'b1;
        spi_write(7'h03, 16'h0004);
        overflow_round = 1'b0;
        expect_read(7'h03, 16'h000c);
        spi_write(7'h04, 16'h0003);
        core_cycles(4);
        if (irq !== 1'b0) begin
            $display("ERROR: irq high with only disabled bits set");
            errors = errors + 1;
        end
        spi_write(7'h03, 16'h000c);
        expect_read(7'h03, 16'h0000);

        // OVERFLOW_ROUNDS saturates
        overflow_round = 1'b1;
        core_cycles(65600);
        overflow_round = 1'b0;
        expect_read(7'h07, 16'hffff);

        // no answer from the core: the read sends zeros
        core_run = 1'b0;
        expect_read(7'h00, 16'h0000);
        core_run = 1'b1;
        #10;
        core_cycles(10);
        expect_read(7'h00, 16'h4852);

        // rst_n pulsed inside a clocked frame and released while spi_csn is
        // low: the rest of the frame must be ignored until spi_csn rises.
        // The first frame's bits from edge 6 on form a whole write of 0x0002
        // to CTRL; the second's edges 12 to 19 form a read of ID
        frame_with_reset({1'b0, 7'h08, 16'h0800, 8'h10}, 32, 5, 60);
        expect_read(7'h01, 16'h0000);
        expect_read(7'h08, 16'h0000);
        expect_read(7'h09, 16'h0000);
        expect_read(7'h04, 16'h0000);
        frame_with_reset({1'b0, 7'h09, 16'hb00b, 8'h00}, 30, 10, 160);
        expect_read(7'h09, 16'h0000);
        expect_read(7'h00, 16'h4852);

        // a reset pulse before the frame's first edge loses no bit, so the
        // frame is taken whole
        frame_start;
        rst_n = 1'b0;
        #10;
        rst_n = 1'b1;
        #10;
        bits_partial({1'b0, 7'h09, 16'h600d}, 24);
        frame_end;
        expect_read(7'h09, 16'h600d);

        if (errors == 0) begin
            $display("PASS tb_spi_regs");
        end else begin
            $display("FAIL tb_spi_regs %0d errors", errors);
        end
        $finish;
    end

    task bits_partial;
        input [23:0] bits;
        input integer count;
        integer k;
        reg sample_bit;
        begin
            for (k = 23; k > 23 - count; k = k - 1) begin
                spi_bit(bits[k], sample_bit);
            end
        end
    endtask

    // a frame of count bits with rst_n low from 10 ns after rising edge
    // pulse_edge for width ns, while spi_csn stays low. spi_miso must stay 0
    // and no request may leave once the reset has cleared the toggle
    task frame_with_reset;
        input [31:0] bits;
        input integer count;
        input integer pulse_edge;
        input integer width;
        integer k;
        reg sample_bit;
        begin
            frame_start;
            for (k = 31; k > 31 - count; k = k - 1) begin
                if (32 - k == pulse_edge + 1) begin
                    if (req_toggle !== 1'b0) begin
                        $display("ERROR: request toggle %b after the reset", req_toggle);
                        errors = errors + 1;
                    end
                end
                spi_mosi = bits[k];
                #50;
                sample_bit = spi_miso;
                if (sample_bit !== 1'b0) begin
                    $display("ERROR: spi_miso %b at edge %0d of a write frame cut by rst_n", sample_bit, 32 - k);
                    errors = errors + 1;
                end
                spi_sck = 1'b1;
                if (32 - k == pulse_edge) begin
                    fork
                        begin
                            #10;
                            rst_n = 1'b0;
                            #(width);
                            rst_n = 1'b1;
                        end
                    join_none
                end
                #50;
                spi_sck = 1'b0;
            end
            if (req_toggle !== 1'b0) begin
                $display("ERROR: a frame cut by rst_n issued a request");
                errors = errors + 1;
            end
            frame_end;
        end
    endtask

    task bits_write_then_csn;
        input [6:0]  address;
        input [15:0] value;
        reg   [23:0] bits;
        integer      k;
        begin
            bits = {1'b0, address, value};
            frame_start;
            for (k = 23; k >= 0; k = k - 1) begin
                spi_mosi = bits[k];
                #50;
                spi_sck = 1'b1;
                if (k == 0) begin
                    #2;
                    spi_csn = 1'b1;
                    #48;
                end else begin
                    #50;
                end
                spi_sck = 1'b0;
            end
            #300;
        end
    endtask

endmodule
