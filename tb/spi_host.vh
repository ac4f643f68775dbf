    // register map
    localparam [6:0] REG_ID = 7'h00;
    localparam [6:0] REG_CTRL = 7'h01;
    localparam [6:0] REG_STATUS = 7'h02;
    localparam [6:0] REG_IRQ_STATUS = 7'h03;
    localparam [6:0] REG_IRQ_ENABLE = 7'h04;
    localparam [6:0] REG_FRAME_ERRORS = 7'h05;
    localparam [6:0] REG_RX_DROPPED = 7'h06;
    localparam [6:0] REG_OVERFLOW_ROUNDS = 7'h07;
    localparam [6:0] REG_MODE0 = 7'h08;
    localparam [6:0] REG_BIST_FAIL = 7'h0E;
    localparam [6:0] REG_ROUND_COUNT = 7'h0F;
    localparam [6:0] REG_SYMBOL_CYCLES = 7'h10;

    localparam real SPI_HALF_NS = 50.0;
    localparam real SPI_GAP_NS = 300.0;

    int error_count = 0;
    string phase = "reset";

    task automatic bench_error(input string text);
        error_count = error_count + 1;
        if (error_count <= 25)
            $display("error at %0.0f ns (%s): %s", $realtime, phase, text);
    endtask

    task automatic bench_abort(input string text);
        error_count = error_count + 1;
        $display("BENCH FAIL: %s", text);
        $finish;
    endtask

    // spi host state
    bit spi_lock = 0;
    reg [31:0] spi_out_bits = 0;
    int spi_bits = 0;
    bit spi_cut = 0;
    bit spi_is_read = 0;
    reg [15:0] spi_read_data = 0;
    bit spi_check = 0;
    reg [15:0] spi_check_mask = 0;
    reg [15:0] spi_check_value = 0;
    string spi_check_name = "";
    real spi_free_at = 0.0;
    real spi_half = SPI_HALF_NS;
    int spi_pulse_edge = 0;
    real spi_pulse_after = 0.0;
    real spi_pulse_width = 0.0;
    event spi_last_edge;
    event spi_start;
    event spi_done;

    // one process drives every frame, MSB of spi_out_bits first, spi_bits
    // rising edges long, spi_half high and low. with spi_cut set, spi_csn
    // rises 5 ns after the last rising edge while spi_sck is still high. with
    // spi_pulse_edge set, rst_n goes low spi_pulse_after after that rising
    // edge, for spi_pulse_width, while spi_csn stays low. read data is what
    // spi_miso held at the last 16 rising edges.
    initial begin
        reg [31:0] in_bits;
        int i;
        forever begin
            @(spi_start);
            if ($realtime < spi_free_at)
                #(spi_free_at - $realtime);
            if (spi_miso !== 1'b0)
                bench_error("spi_miso is not 0 between frames");
            in_bits = 0;
            spi_csn = 0;
            spi_mosi = spi_out_bits[31];
            #(spi_half);
            for (i = 0; i < spi_bits; i = i + 1) begin
                in_bits = {in_bits[30:0], spi_miso};
                if ((!spi_is_read || i < 16) && spi_miso !== 1'b0)
                    bench_error($sformatf("spi_miso is 1 at bit %0d outside the read data", i));
                spi_sck = 1;
                if (i + 1 == spi_pulse_edge)
                    fork
                        begin
                            #(spi_pulse_after);
                            rst_n = 0;
                            #(spi_pulse_width);
                            rst_n = 1;
                        end
                    join_none
                if (i == spi_bits - 1)
                    -> spi_last_edge;
                if (spi_cut && i == spi_bits - 1) begin
                    #5;
                    spi_csn = 1;
                    #(spi_half - 5);
                    spi_sck = 0;
                    spi_free_at = $realtime - spi_half + 5 + SPI_GAP_NS;
                end else begin
                    #(spi_half);
                    spi_sck = 0;
                    spi_mosi = (i < 31) ? spi_out_bits[30 - i] : 1'b0;
                    #(spi_half);
                end
            end
            if (!spi_cut) begin
                spi_csn = 1;
                spi_free_at = $realtime + SPI_GAP_NS;
            end
            spi_mosi = 0;
            spi_read_data = in_bits[15:0];
            if (spi_check && (spi_read_data & spi_check_mask) !== (spi_check_value & spi_check_mask))
                bench_error($sformatf("%s reads %04h, expected %04h under mask %04h",
                                      spi_check_name, spi_read_data, spi_check_value, spi_check_mask));
            -> spi_done;
        end
    end

    task automatic spi_frame(input [31:0] out_bits, input int bits, input bit cut,
                             input bit is_read, output [15:0] read_data);
        while (spi_lock)
            #10;
        spi_lock = 1;
        spi_out_bits = out_bits;
        spi_bits = bits;
        spi_cut = cut;
        spi_is_read = is_read;
        spi_check = 0;
        -> spi_start;
        @(spi_done);
        read_data = spi_read_data;
        spi_lock = 0;
    endtask

    // a frame of the given bits at half period half_ns, with rst_n pulsed
    // after rising edge pulse_edge while spi_csn stays low
    task automatic spi_frame_with_reset(input [31:0] out_bits, input int bits, input real half_ns,
                                        input int pulse_edge, input real after_ns, input real width_ns);
        while (spi_lock)
            #10;
        spi_lock = 1;
        spi_out_bits = out_bits;
        spi_bits = bits;
        spi_cut = 0;
        spi_is_read = 0;
        spi_check = 0;
        spi_half = half_ns;
        spi_pulse_edge = pulse_edge;
        spi_pulse_after = after_ns;
        spi_pulse_width = width_ns;
        -> spi_start;
        @(spi_done);
        spi_half = SPI_HALF_NS;
        spi_pulse_edge = 0;
        spi_lock = 0;
    endtask

    task automatic spi_write(input [6:0] addr, input [15:0] data);
        reg [15:0] unused;
        spi_frame({1'b0, addr, data, 8'h00}, 24, 0, 0, unused);
    endtask

    task automatic spi_read(input [6:0] addr, output [15:0] data);
        spi_frame({1'b1, addr, 8'h00, 16'h0000}, 32, 0, 1, data);
    endtask

    task automatic expect_reg(input [6:0] addr, input [15:0] mask, input [15:0] value, input string name);
        while (spi_lock)
            #10;
        spi_lock = 1;
        spi_out_bits = {1'b1, addr, 8'h00, 16'h0000};
        spi_bits = 32;
        spi_cut = 0;
        spi_is_read = 1;
        spi_check = 1;
        spi_check_mask = mask;
        spi_check_value = value;
        spi_check_name = name;
        -> spi_start;
        @(spi_done);
        spi_lock = 0;
    endtask

    // restart done: datapath up, port up, restart not busy, BIST idle
    task automatic wait_restart(input int max_polls);
        reg [15:0] status;
        int polls;
        polls = 0;
        status = 16'hFFFF;
        while (status[3:0] != 4'b0000 && polls < max_polls) begin
            spi_read(REG_STATUS, status);
            polls = polls + 1;
        end
        if (status[3:0] != 4'b0000)
            bench_error($sformatf("restart not done after %0d polls, STATUS %04h", polls, status));
    endtask
