`timescale 1ns/1ps
module tb_mbist;

    reg         clk = 1'b0;
    reg         port_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         start = 1'b0;
    reg         dp_soft = 1'b0;
    reg         allowed = 1'b0;

    wire        core_rst_n;
    wire        port_rst_n;
    wire        dp_rst_n;
    wire        pp_rst_n;
    wire        bist_hold;
    wire        busy;
    wire        done;
    wire        refused;
    wire [7:0]  fail;
    wire [7:0]  mismatch;
    wire        bist_en;
    wire        bist_men;
    wire        bist_wen;
    wire        bist_ren;
    wire [8:0]  bist_addr;
    wire        bist_data;
    wire        check;
    wire        expect_bit;
    wire [383:0] dout64;
    wire [63:0]  dout32;

    always #4.34 clk = ~clk;
    always #17.36 port_clk = ~port_clk;

    reset_ctrl dut_resets (
        .core_clk   (clk),
        .port_clk   (port_clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .dp_soft    (dp_soft),
        .bist_hold  (bist_hold),
        .port_soft  (1'b0),
        .core_rst_n (core_rst_n),
        .port_rst_n (port_rst_n),
        .dp_rst_n   (dp_rst_n),
        .pp_rst_n   (pp_rst_n)
    );

    mbist_ctrl dut (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (1'b0),
        .start      (start),
        .allowed    (allowed),
        .bist_hold  (bist_hold),
        .busy       (busy),
        .done       (done),
        .refused    (refused),
        .fail       (fail),
        .mismatch   (mismatch),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_data  (bist_data),
        .check      (check),
        .expect_bit (expect_bit)
    );

    // six 64-bit and two 32-bit macros, read continuously by the datapath
    // whenever it is out of reset
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_wide
            sram_512x64 u_sram (
                .clk (clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
                .men (1'b1), .wen (1'b0), .ren (1'b1),
                .addr (9'd7), .din (64'd0), .bm (64'd0),
                .dout (dout64[64*m +: 64]),
                .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
                .bist_addr (bist_addr), .bist_data (bist_data)
            );

            mbist_collar #(.WIDTH(64)) u_collar (
                .clk (clk), .check (check), .expect_bit (expect_bit),
                .dout (dout64[64*m +: 64]), .mismatch (mismatch[m])
            );
        end
        for (m = 0; m < 2; m = m + 1) begin : g_narrow
            sram_512x32 u_sram (
                .clk (clk), .rst_n (core_rst_n), .dp_rst_n (dp_rst_n),
                .men (1'b1), .wen (1'b0), .ren (1'b1),
                .addr (9'd7), .din (32'd0), .bm (32'd0),
                .dout (dout32[32*m +: 32]),
                .bist_en (bist_en), .bist_men (bist_men), .bist_wen (bist_wen), .bist_ren (bist_ren),
                .bist_addr (bist_addr), .bist_data (bist_data)
            );

            mbist_collar #(.WIDTH(32)) u_collar (
                .clk (clk), .check (check), .expect_bit (expect_bit),
                .dout (dout32[32*m +: 32]), .mismatch (mismatch[6 + m])
            );
        end
    endgenerate

    // CTRL[0] as it stood before the write that carries a start
    always @(posedge clk) begin
        allowed <= dp_soft;
    end

    integer errors = 0;
    integer inject = 0;
    integer checks = 0;
    integer writes = 0;
    integer cycles = 0;
    integer dp_up_while_busy = 0;

    always @(posedge clk) begin
        if (check) begin
            checks = checks + 1;
        end
        if (bist_men && bist_wen) begin
            writes = writes + 1;
        end
        if (busy) begin
            cycles = cycles + 1;
            if (dp_rst_n) begin
                dp_up_while_busy = dp_up_while_busy + 1;
            end
        end
    end

    // fault injection: an access in the cycle after bist_en rises
    always @(posedge clk) begin
        if (inject != 0 && bist_en && !g_wide[0].u_sram.bist_en_q) begin
            #1;
            force bist_men = 1'b1;
            @(posedge clk);
            #1;
            release bist_men;
        end
    end

    task pulse_start;
        begin
            @(negedge clk);
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
        end
    endtask

    task run_test;
        input [7:0]      expected_fail;
        input [8*16-1:0] name;
        begin
            checks = 0;
            writes = 0;
            cycles = 0;
            dp_up_while_busy = 0;
            dp_soft = 1'b1;
            repeat (4) @(negedge clk);
            pulse_start;
            if (!busy || !bist_hold || refused || done) begin
                $display("ERROR: %0s: start not taken", name);
                errors = errors + 1;
            end
            repeat (100) @(negedge clk);
            // a start while busy is ignored, whatever CTRL[0] holds
            pulse_start;
            repeat (100) @(negedge clk);
            // the host may clear CTRL[0] while the test runs
            dp_soft = 1'b0;
            pulse_start;
            wait (!busy);
            repeat (20) @(negedge clk);
            if (!done || refused || fail !== expected_fail || checks != 2560 || writes != 2560 ||
                dp_up_while_busy != 0 || !dp_rst_n) begin
                $display("ERROR: %0s: done %b refused %b fail %h, %0d checks, %0d writes, dp_rst_n %b",
                         name, done, refused, fail, checks, writes, dp_rst_n);
                errors = errors + 1;
            end
            $display("%0s: fail %h after %0d cycles, %0d reads checked", name, fail, cycles, checks);
        end
    endtask

    initial begin
        if ($value$plusargs("inject=%d", inject)) begin
        end
        #1;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        repeat (10) @(negedge clk);

        // refused without the datapath soft reset
        pulse_start;
        repeat (10) @(negedge clk);
        if (!refused || busy || done || bist_en) begin
            $display("ERROR: start without CTRL[0] not refused");
            errors = errors + 1;
        end

        // refused when the write that sets CTRL[0] carries the start
        @(negedge clk);
        dp_soft = 1'b1;
        start   = 1'b1;
        @(negedge clk);
        start   = 1'b0;
        repeat (10) @(negedge clk);
        if (!refused || busy || done || bist_en || bist_hold || dp_rst_n) begin
            $display("ERROR: start written with CTRL[0] not refused");
            errors = errors + 1;
        end
        dp_soft = 1'b0;
        repeat (10) @(negedge clk);

        run_test(8'h00, "pass");

        // stuck-at-0 bit in u_survivor1 and stuck-at-1 bit in u_softbit0
        force g_wide[5].u_sram.macro_dout[17] = 1'b0;
        force g_narrow[0].u_sram.macro_dout[30] = 1'b1;
        run_test(8'h60, "stuck bits");
        release g_wide[5].u_sram.macro_dout[17];
        release g_narrow[0].u_sram.macro_dout[30];

        run_test(8'h00, "pass again");

        if (errors == 0) begin
            $display("PASS tb_mbist");
        end else begin
            $display("FAIL tb_mbist %0d errors", errors);
        end
        $finish;
    end

endmodule
