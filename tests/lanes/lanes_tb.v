`timescale 1ns/1ps
module lanes_tb;

    parameter LANES = 4;

    reg core_clk = 0;
    reg port_clk = 0;
    reg rst_n = 0;
    reg slot_sync = 0;
    reg [7:0] rx_data = 0;
    reg rx_valid = 0;
    reg rx_frame = 0;
    reg spi_sck = 0;
    reg spi_csn = 1;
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
    `include "case_player.vh"

    localparam int INSTANTS = 12;
    localparam int BITS_PER_ROUND = 192;
    localparam int INSTANT_BYTES = 576;

    initial begin
        #1.37;
        forever #4.34 core_clk = ~core_clk;
    end

    initial begin
        #6.11;
        forever #17.36 port_clk = ~port_clk;
    end

    initial begin
        #20.0e6;
        bench_abort("watchdog");
    end

    // soft bits of the loaded case from channel 0 of round 0, sampled on the
    // falling edge ahead of the rising edge that takes them
    bit checking = 0;
    int sb_count = 0;

    always @(negedge port_clk) begin
        reg [7:0] pair;
        reg [3:0] want;
        reg want_slot;
        int round;
        int position;
        if (checking && sb_valid === 1'b1) begin
            round = sb_count / BITS_PER_ROUND;
            position = sb_count % BITS_PER_ROUND;
            if (round >= case_rounds) begin
                bench_error($sformatf("soft bit %0d is beyond the %0d rounds of case %s", sb_count, case_rounds, case_name));
            end else begin
                pair = expect_mem[96 * round + position / 2][7:0];
                want = position[0] ? pair[3:0] : pair[7:4];
                want_slot = (position == 0) ? marks_mem[round][0] : 1'b0;
                if (sb_data !== want || sb_slot !== want_slot)
                    bench_error($sformatf("round %0d channel %0d bit %0d: got %h slot %b, expected %h slot %b",
                                          round, position / 2, position % 2, sb_data, sb_slot, want, want_slot));
            end
            sb_count = sb_count + 1;
        end
    end

    // case cutrow after a datapath restart, with the stream, the framing
    // errors and the partial-record bytes of its cut instants checked
    task automatic play_cut_row;
        reg [15:0] errors_base;
        reg [15:0] dropped_base;
        reg [15:0] overflow_base;
        reg [15:0] errors;
        reg [15:0] dropped;
        reg [15:0] overflow;
        int errors_before;
        int dropped_bytes;
        int g;
        int length;
        int idle;
        int last_count;
        errors_before = error_count;
        phase = "case cutrow";
        spi_write(REG_CTRL, 16'h0001);
        spi_write(REG_CTRL, 16'h0000);
        load_case("cutrow");
        dropped_bytes = 0;
        for (g = 0; g + 1 < case_groups; g = g + 1) begin
            length = group_event[g + 1] - group_event[g];
            if (length < INSTANT_BYTES)
                dropped_bytes = dropped_bytes + length % 6;
        end
        wait_restart(100);
        spi_read(REG_FRAME_ERRORS, errors_base);
        spi_read(REG_RX_DROPPED, dropped_base);
        spi_read(REG_OVERFLOW_ROUNDS, overflow_base);
        write_modes(0);
        sb_count = 0;
        checking = 1;
        play_with_modes(1200, 0);

        // the stream ends with the case's rounds or after three idle instants
        idle = 0;
        last_count = -1;
        while (sb_count < case_rounds * BITS_PER_ROUND && idle < 3 * 1200 / 16) begin
            idle = (sb_count == last_count) ? idle + 1 : 0;
            last_count = sb_count;
            #(16 * port_period_ns);
        end
        #(1200 * port_period_ns);
        checking = 0;
        if (sb_count != case_rounds * BITS_PER_ROUND)
            bench_error($sformatf("case %s: %0d of %0d soft bits received", case_name, sb_count,
                                  case_rounds * BITS_PER_ROUND));
        spi_read(REG_FRAME_ERRORS, errors);
        spi_read(REG_RX_DROPPED, dropped);
        spi_read(REG_OVERFLOW_ROUNDS, overflow);
        if (errors - errors_base != case_frame_errors)
            bench_error($sformatf("FRAME_ERRORS rose by %0d, expected %0d", errors - errors_base, case_frame_errors));
        if (dropped - dropped_base != dropped_bytes)
            bench_error($sformatf("RX_DROPPED rose by %0d, expected %0d", dropped - dropped_base, dropped_bytes));
        if (overflow != overflow_base)
            bench_error($sformatf("OVERFLOW_ROUNDS rose by %0d", overflow - overflow_base));
        $display("LANES %0d case %s %s: %0d of %0d rounds, FRAME_ERRORS +%0d, RX_DROPPED +%0d, %0d errors",
                 LANES, case_name, (error_count == errors_before) ? "PASS" : "FAIL", sb_count / BITS_PER_ROUND,
                 case_rounds, errors - errors_base, dropped - dropped_base, error_count - errors_before);
    endtask

    initial begin
        reg [15:0] cycles;
        int expected;
        expected = (512 + LANES - 1) / LANES + 24;
        if (!$value$plusargs("cases=%s", case_root))
            case_root = "tests/cases";
        #300;
        rst_n = 1;
        #20;
        load_case("workload");
        wait_restart(100);
        write_modes(0);

        // back-to-back bytes, so every phase's channel-symbols queue at once
        fork
            play_with_modes(1200, 1);
            begin
                while (player_group < INSTANTS)
                    #(16 * port_period_ns);
                player_stop = 1;
            end
        join
        #100000;
        spi_read(REG_SYMBOL_CYCLES, cycles);
        $display("LANES %0d SYMBOL_CYCLES %0d expected %0d", LANES, cycles, expected);
        if (cycles != expected)
            bench_error($sformatf("SYMBOL_CYCLES %0d, expected %0d", cycles, expected));

        play_cut_row;
        if (error_count == 0)
            $display("LANES PASS");
        else
            $display("LANES FAIL");
        $finish;
    end

endmodule
