`timescale 1ns/1ps
module prefilter_tb;

    reg         clk = 1'b0;
    reg         dp_rst_n = 1'b0;
    reg         clear_req = 1'b0;
    wire        clear_done;
    reg         pf_valid = 1'b0;
    wire        pf_ready;
    reg  [6:0]  pf_channel = 7'd0;
    reg  [3:0]  pf_instant = 4'd0;
    reg  [47:0] pf_data = 48'd0;
    reg         pf_zero = 1'b0;
    wire        pf_done;
    reg         trk_win_req = 1'b0;
    reg  [1:0]  trk_win_bank = 2'd0;
    reg  [8:0]  trk_win_addr = 9'd0;
    wire [63:0] trk_win_data;
    wire [2:0]  win_men;
    wire [2:0]  win_wen;
    wire [2:0]  win_ren;
    wire [26:0] win_addr;
    wire [191:0] win_din;
    wire [191:0] win_dout;

    always #4.34 clk = ~clk;

    prefilter dut (
        .clk          (clk),
        .dp_rst_n     (dp_rst_n),
        .clear_req    (clear_req),
        .clear_done   (clear_done),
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

    // vectors from prefilter_ref.py
    reg [63:0] vectors [0:4095];
    reg [63:0] expect_words [0:20479];
    reg [64:0] image [0:1535];

    // shadow of the macros, built from the writes seen at their pins
    reg [63:0] shadow [0:1535];
    reg        shadow_ok [0:1535];

    integer errors = 0;
    integer checks = 0;
    integer records = 0;
    integer done_count = 0;
    integer stalls = 0;
    integer read_waits = 0;
    integer trk_reads = 0;
    integer i;
    integer k;
    integer n;
    integer seed = 7;
    integer trk_gap = 0;
    integer cycle = 0;
    reg     sweep = 1'b0;
    reg     sweep_zero = 1'b0;
    reg     quiet = 1'b1;
    reg     timed = 1'b0;
    reg [63:0] word_seen;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // pipeline of tracker reads for the data check
    reg        trk_d1_valid = 1'b0;
    reg        trk_d2_valid = 1'b0;
    reg [10:0] trk_d1_where;
    reg [10:0] trk_d2_where;
    reg [63:0] trk_d1_expect;
    reg [63:0] trk_d2_expect;
    reg        trk_d1_known;
    reg        trk_d2_known;
    reg [63:0] trk_d1_image;
    reg [63:0] trk_d2_image;

    // garbage in every word before the first clear
    initial begin
        $readmemh("pf_vectors.hex", vectors);
        $readmemh("pf_expect.hex", expect_words);
        $readmemh("pf_image.hex", image);
        for (i = 0; i < 512; i = i + 1) begin
            g_window[0].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$random(seed), $random(seed)};
            g_window[1].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$random(seed), $random(seed)};
            g_window[2].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i] = {$random(seed), $random(seed)};
            shadow[i]        = g_window[0].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
            shadow[512 + i]  = g_window[1].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
            shadow[1024 + i] = g_window[2].u_window.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[i];
        end
        for (i = 0; i < 1536; i = i + 1) begin
            shadow_ok[i] = 1'b1;
        end
    end

    // port rules at the macro pins
    always @(posedge clk) begin
        if (dp_rst_n) begin
            if ((^{pf_ready, pf_done, clear_done, win_men, win_wen, win_ren}) === 1'bx) begin
                errors = errors + 1;
                $display("prefilter_tb: unknown handshake or macro enable at %0t", $time);
            end
            for (k = 0; k < 3; k = k + 1) begin
                if (trk_win_req && trk_win_bank == k) begin
                    if (!win_men[k] || win_wen[k] || !win_ren[k] || win_addr[9*k+:9] !== trk_win_addr) begin
                        errors = errors + 1;
                        $display("prefilter_tb: macro %0d does not serve the tracker at %0t", k, $time);
                    end
                end
                if (win_men[k] && win_wen[k]) begin
                    shadow[512*k + win_addr[9*k+:9]] = win_din[64*k+:64];
                    shadow_ok[512*k + win_addr[9*k+:9]] = 1'b1;
                end
            end
            // the tracker and the prefilter share one read data multiplexer
            if (win_ren[0] + win_ren[1] + win_ren[2] > 1) begin
                errors = errors + 1;
                $display("prefilter_tb: reads on %b in one cycle at %0t", win_ren, $time);
            end
            if (trk_win_req && (dut.read_want || dut.write_want) && trk_win_bank == dut.bank) begin
                stalls = stalls + 1;
            end
            if (trk_win_req && dut.read_want && trk_win_bank != dut.bank) begin
                read_waits = read_waits + 1;
            end
        end
    end

    // tracker data check, two cycles after the request
    always @(posedge clk) begin
        if (trk_d2_valid) begin
            checks = checks + 1;
            if (trk_d2_known && trk_win_data !== trk_d2_expect) begin
                errors = errors + 1;
                $display("prefilter_tb: tracker read of %0d gave %h, expected %h", trk_d2_where, trk_win_data, trk_d2_expect);
            end
            if (sweep && trk_d2_image !== trk_win_data) begin
                errors = errors + 1;
                $display("prefilter_tb: swept word %0d is %h, expected %h", trk_d2_where, trk_win_data, trk_d2_image);
            end
        end
        trk_d2_valid  <= trk_d1_valid;
        trk_d2_where  <= trk_d1_where;
        trk_d2_expect <= trk_d1_expect;
        trk_d2_known  <= trk_d1_known;
        trk_d2_image  <= trk_d1_image;
        trk_d1_valid  <= trk_win_req;
        trk_d1_where  <= 512 * trk_win_bank + trk_win_addr;
        trk_d1_expect <= shadow[512 * trk_win_bank + trk_win_addr];
        trk_d1_known  <= shadow_ok[512 * trk_win_bank + trk_win_addr];
        trk_d1_image  <= sweep_zero ? 64'd0 : image[512 * trk_win_bank + trk_win_addr][63:0];
    end

    // record check at pf_done
    always @(posedge clk) begin
        if (pf_done) begin
            for (k = 0; k < 5; k = k + 1) begin
                word_seen = shadow[512 * dut.bank + 16 * dut.row + ((dut.instant + k) % 16)];
                checks = checks + 1;
                if (word_seen !== expect_words[5 * done_count + k]) begin
                    errors = errors + 1;
                    $display("prefilter_tb: record %0d tap %0d word %h, expected %h", done_count, k, word_seen, expect_words[5 * done_count + k]);
                end
            end
            done_count = done_count + 1;
        end
    end

    // accesses of each record and of each clear, and their cycles
    reg        rec_busy = 1'b0;
    reg [1:0]  rec_bank;
    reg [4:0]  rec_row;
    reg [3:0]  rec_instant;
    reg        rec_zero;
    reg        rec_timed;
    integer    rec_start;
    integer    rec_reads;
    integer    rec_writes;
    integer    rec_tap;
    integer    last_accept = 0;
    reg        last_timed = 1'b0;
    reg        last_zero = 1'b0;
    reg        last_blank = 1'b0;
    integer    timed_full = 0;
    integer    timed_zero = 0;
    integer    timed_blank = 0;
    integer    full_cycles = 0;
    integer    zero_cycles = 0;
    integer    busy_cycles = 0;
    integer    busy_records = 0;
    integer    clear_edges = 0;
    integer    clear_writes = 0;
    integer    clear_stalls = 0;
    integer    clears = 0;
    integer    clear_stalls_seen = 0;
    reg        clear_quiet = 1'b0;
    reg        clear_done_prev = 1'b0;
    reg        clear_req_prev = 1'b0;
    reg        pf_hit;

    always @(posedge clk) begin
        if (dp_rst_n) begin
            if (pf_done) begin
                if (!rec_busy || rec_reads != (rec_zero ? 0 : 4) || rec_writes != (rec_zero ? 1 : 5)) begin
                    errors = errors + 1;
                    $display("prefilter_tb: record done after %0d reads and %0d writes at %0t", rec_reads, rec_writes, $time);
                end
                if (rec_timed && cycle - rec_start != (rec_zero ? 2 : 16)) begin
                    errors = errors + 1;
                    $display("prefilter_tb: record done %0d cycles after it was accepted at %0t", cycle - rec_start, $time);
                end
                if (!rec_timed) begin
                    busy_cycles  = busy_cycles + cycle - rec_start;
                    busy_records = busy_records + 1;
                end
                rec_busy = 1'b0;
            end

            // the clear starts once the record in flight is done
            if (clear_req && !clear_done && !rec_busy) begin
                if (clear_edges > 0) begin
                    if (trk_win_req) begin
                        clear_stalls = clear_stalls + 1;
                        if (win_wen != 3'b000) begin
                            errors = errors + 1;
                            $display("prefilter_tb: clear writes beside a tracker read at %0t", $time);
                        end
                    end else if (win_men != 3'b111 || win_wen != 3'b111 || win_ren != 3'b000 ||
                                 win_addr !== {3{clear_writes[8:0]}} || win_din !== 192'd0) begin
                        errors = errors + 1;
                        $display("prefilter_tb: clear write %0d is men %b wen %b at %h at %0t", clear_writes, win_men, win_wen, win_addr, $time);
                    end else begin
                        clear_writes = clear_writes + 1;
                    end
                end
                clear_edges = clear_edges + 1;
            end else begin
                for (k = 0; k < 3; k = k + 1) begin
                    pf_hit = win_men[k] && !(trk_win_req && trk_win_bank == k);
                    if (pf_hit && (!rec_busy || k != rec_bank)) begin
                        errors = errors + 1;
                        $display("prefilter_tb: access to macro %0d outside a record at %0t", k, $time);
                    end else if (pf_hit && win_wen[k]) begin
                        rec_tap = (rec_writes == 0) ? 4 : rec_writes - 1;
                        if (rec_writes >= (rec_zero ? 1 : 5) || (rec_tap != 4 && rec_reads <= rec_tap) ||
                            win_addr[9*k+:9] !== {rec_row, rec_instant + rec_tap[3:0]} ||
                            (rec_zero && win_din[64*k+:64] !== 64'd0)) begin
                            errors = errors + 1;
                            $display("prefilter_tb: write %0d of a record at %h at %0t", rec_writes, win_addr[9*k+:9], $time);
                        end
                        rec_writes = rec_writes + 1;
                    end else if (pf_hit) begin
                        if (rec_reads >= (rec_zero ? 0 : 4) || !win_ren[k] ||
                            win_addr[9*k+:9] !== {rec_row, rec_instant + rec_reads[3:0]}) begin
                            errors = errors + 1;
                            $display("prefilter_tb: read %0d of a record at %h at %0t", rec_reads, win_addr[9*k+:9], $time);
                        end
                        rec_reads = rec_reads + 1;
                    end
                end
            end

            if (clear_done && !clear_done_prev) begin
                if (clear_edges == 0 || clear_writes != 512 || clear_edges - 1 != 512 + clear_stalls ||
                    (clear_quiet && clear_stalls != 0)) begin
                    errors = errors + 1;
                    $display("prefilter_tb: clear done after %0d cycles, %0d writes, %0d tracker reads", clear_edges - 1, clear_writes, clear_stalls);
                end
                $display("prefilter_tb: clear %0d done in %0d cycles with %0d tracker reads", clears, clear_edges - 1, clear_stalls);
                clears            = clears + 1;
                clear_stalls_seen = clear_stalls_seen + clear_stalls;
                clear_edges       = 0;
                clear_writes      = 0;
                clear_stalls      = 0;
            end
            if (clear_done && !clear_req && !clear_req_prev) begin
                errors = errors + 1;
                $display("prefilter_tb: clear_done without clear_req at %0t", $time);
            end
            if (clear_done_prev && !clear_done && clear_req_prev) begin
                errors = errors + 1;
                $display("prefilter_tb: clear_done fell while clear_req was high at %0t", $time);
            end
            if (pf_ready && clear_req && !clear_done) begin
                errors = errors + 1;
                $display("prefilter_tb: ready during the clear at %0t", $time);
            end
            clear_done_prev = clear_done;
            clear_req_prev  = clear_req;

            if (pf_valid && pf_ready) begin
                // records given back to back without tracker reads
                if (timed && last_timed) begin
                    if (cycle - last_accept != (last_zero ? 2 : 16)) begin
                        errors = errors + 1;
                        $display("prefilter_tb: record accepted %0d cycles after the last at %0t", cycle - last_accept, $time);
                    end
                    if (last_zero) begin
                        timed_zero  = timed_zero + 1;
                        zero_cycles = cycle - last_accept;
                    end else begin
                        timed_full  = timed_full + 1;
                        timed_blank = timed_blank + last_blank;
                        full_cycles = cycle - last_accept;
                    end
                end
                rec_busy    = 1'b1;
                rec_bank    = pf_channel[6:5];
                rec_row     = pf_channel[4:0];
                rec_instant = pf_instant;
                rec_zero    = pf_zero;
                rec_timed   = timed;
                rec_start   = cycle;
                rec_reads   = 0;
                rec_writes  = 0;
                last_accept = cycle;
                last_timed  = timed;
                last_zero   = rec_zero;
                last_blank  = !pf_zero && pf_data == 48'd0;
            end
        end
    end

    // tracker traffic during the records: every few cycles, mostly on the busy macro
    always @(posedge clk) begin
        if (quiet && !sweep) begin
            trk_win_req <= 1'b0;
        end else if (!sweep) begin
            if (trk_gap == 0 && dp_rst_n) begin
                trk_win_req  <= 1'b1;
                trk_win_bank <= ($random(seed) & 3) == 0 ? ($random(seed) & 1) + 1 : dut.bank;
                trk_win_addr <= $random(seed);
                trk_gap      <= $random(seed) & 7;
                trk_reads    <= trk_reads + 1;
            end else begin
                trk_win_req  <= ($random(seed) & 15) == 0;
                trk_win_bank <= dut.bank;
                trk_win_addr <= {dut.row, dut.instant + dut.tap[1:0]};
                if (trk_gap != 0) begin
                    trk_gap <= trk_gap - 1;
                end
            end
        end
    end

    // every word through the tracker port, against the image or zero
    task sweep_words;
        input zero;
        begin
            sweep_zero = zero;
            sweep = 1'b1;
            trk_win_req <= 1'b0;
            @(posedge clk);
            for (n = 0; n < 1536; n = n + 1) begin
                if (zero || image[n][64]) begin
                    trk_win_req  <= 1'b1;
                    trk_win_bank <= n / 512;
                    trk_win_addr <= n % 512;
                    @(posedge clk);
                end
            end
            trk_win_req <= 1'b0;
            repeat (4) @(posedge clk);
            sweep = 1'b0;
        end
    endtask

    // a stuck handshake ends the run
    initial begin
        #2000000;
        $display("prefilter_tb: FAIL (stuck after %0d of %0d records)", done_count, records);
        $finish;
    end

    integer hold = 0;

    initial begin
        repeat (5) @(posedge clk);
        dp_rst_n <= 1'b1;
        repeat (3) @(posedge clk);
        i = 0;
        while (vectors[i][63] !== 1'b1) begin
            // tracker reads resume once the timed records are done
            while (quiet && !vectors[i][61] && done_count < records) begin
                @(posedge clk);
            end
            quiet = vectors[i][61];
            // a clear starts while the last record may still be in flight
            if (vectors[i][62]) begin
                clear_quiet = quiet;
                clear_req <= 1'b1;
                @(posedge clk);
                while (!clear_done) begin
                    @(posedge clk);
                end
                sweep_words(1'b1);
                // the second clear_req stays high over one instant of records,
                // as init_req outlasts a finished clear
                hold = quiet ? 0 : 9;
            end
            if (hold == 0) begin
                clear_req <= 1'b0;
            end else begin
                hold = hold - 1;
            end
            pf_valid   <= 1'b1;
            pf_channel <= vectors[i][58:52];
            pf_instant <= vectors[i][51:48];
            pf_data    <= vectors[i][47:0];
            pf_zero    <= vectors[i][60];
            timed      <= vectors[i][61];
            @(posedge clk);
            while (!pf_ready) begin
                @(posedge clk);
            end
            pf_valid <= 1'b0;
            pf_zero  <= 1'b0;
            records = records + 1;
            i = i + 1;
            if (!vectors[i][61]) begin
                repeat ($random(seed) & 3) @(posedge clk);
            end
        end
        while (done_count < records) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);

        sweep_words(1'b0);

        $display("FIGURE prefilter_cycles_per_record %0d", busy_cycles / busy_records);
        $display("FIGURE prefilter_record_cycles %0d", full_cycles);
        $display("FIGURE prefilter_zero_record_cycles %0d", zero_cycles);
        $display("prefilter_tb: %0d records, %0d done, %0d checks, %0d tracker reads, %0d stalls, %0d read waits",
                 records, done_count, checks, trk_reads, stalls, read_waits);
        $display("prefilter_tb: %0d clears with %0d tracker reads, %0d and %0d records timed, %0d of them with zero data",
                 clears, clear_stalls_seen, timed_full, timed_zero, timed_blank);
        if (errors == 0 && done_count == records && records > 0 && stalls > 0 && read_waits > 0 &&
            clears == 2 && clear_stalls_seen > 0 && timed_full > 0 && timed_zero > 0 && timed_blank > 0) begin
            $display("prefilter_tb: PASS");
        end else begin
            $display("prefilter_tb: FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
