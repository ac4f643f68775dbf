`timescale 1ns/1ps
module tb_acquisition;

    parameter SLOT_CYCLES = 152;
    localparam LOOP_WRITE = SLOT_CYCLES - 4;

    reg clk = 1'b0;
    reg dp_rst_n = 1'b0;
    always #4.34 clk = ~clk;

    reg  [7:0]   cycle = 8'd0;
    reg          active = 1'b0;
    reg  [4:0]   symbol;
    reg  [159:0] samples;
    reg  [31:0]  loop_state;
    reg  [3:0]   best_state;
    reg  [1:0]   best_decision, pred_phase;
    wire [31:0]  loop_next;
    wire [31:0]  acq_next;
    wire         acquiring;

    // shared multiplier as in the detector
    wire signed [10:0] lu_a;
    wire signed [9:0]  lu_b;
    wire signed [10:0] acq_a;
    wire signed [9:0]  acq_b;
    reg  signed [20:0] product;

    always @(posedge clk) begin
        product <= (lu_a | acq_a) * (lu_b | acq_b);
    end

    loop_update u_loop (.clk(clk), .dp_rst_n(dp_rst_n), .cycle(cycle), .active(active), .samples(samples),
                        .loop_state(loop_state), .best_state(best_state), .best_decision(best_decision),
                        .pred_phase(pred_phase), .op_a(lu_a), .op_b(lu_b), .product(product),
                        .loop_next(loop_next));

    acquisition u_acq (.clk(clk), .dp_rst_n(dp_rst_n), .scan_en(1'b0), .cycle(cycle), .active(active),
                       .symbol(symbol), .samples(samples), .loop_state(loop_state), .op_a(acq_a), .op_b(acq_b),
                       .product(product), .acquiring(acquiring), .acq_next(acq_next));

    wire [31:0] written = acquiring ? acq_next : loop_next;

    always @(posedge clk) begin
        cycle <= (cycle == SLOT_CYCLES - 1) ? 8'd0 : cycle + 8'd1;
    end

    reg [1023:0] dir;
    integer errors = 0;
    integer count = 0;
    integer acquired = 0;
    integer collisions = 0;
    integer fd, rc;
    reg [15:0]  f;
    reg [159:0] u;
    reg [31:0]  lw, acq_expected, written_expected;
    reg [3:0]   flags;

    // latest cycle of a loaded acquisition result
    integer ready_cycle = 0;

    always @(posedge clk) begin
        if (u_acq.step_ready && (cycle > ready_cycle)) ready_cycle = cycle;
    end

    // both units on the multiplier in one cycle
    always @(negedge clk) begin
        if (dp_rst_n && ((lu_a != 0) || (lu_b != 0)) && ((acq_a != 0) || (acq_b != 0))) begin
            collisions = collisions + 1;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", dir)) $fatal(1, "no +vectors=DIR");
        fd = $fopen({dir, "/acquisition.txt"}, "r");
        if (fd == 0) $fatal(1, "no acquisition.txt");
        repeat (2) @(negedge clk);
        dp_rst_n = 1'b1;
        while (!$feof(fd)) begin
            rc = $fscanf(fd, "%h %h %h %h %h %h\n", f, u, lw, flags, acq_expected, written_expected);
            if (rc == 6) begin
                while (cycle != SLOT_CYCLES - 1) @(negedge clk);
                active        = !f[0];
                symbol        = f[5:1];
                best_state    = f[9:6];
                best_decision = f[11:10];
                pred_phase    = f[13:12];
                samples       = u;
                loop_state    = lw;
                @(negedge clk);
                while (cycle != LOOP_WRITE) @(negedge clk);
                if (acquiring !== flags[1]) begin
                    $display("ERROR vector %0d symbol %0d acquiring %b, expected %b", count, symbol, acquiring,
                             flags[1]);
                    errors = errors + 1;
                end
                if (flags[0] && (acq_next !== acq_expected)) begin
                    $display("ERROR vector %0d symbol %0d acq_next %08x, expected %08x", count, symbol, acq_next,
                             acq_expected);
                    errors = errors + 1;
                end
                if (!f[0] && (written !== written_expected)) begin
                    $display("ERROR vector %0d symbol %0d written loop %08x, expected %08x", count, symbol,
                             written, written_expected);
                    errors = errors + 1;
                end
                if (flags[1]) acquired = acquired + 1;
                count = count + 1;
            end
        end
        if (collisions != 0) begin
            $display("ERROR %0d cycles with operands of both units", collisions);
            errors = errors + 1;
        end
        if (count == 0) errors = errors + 1;
        $display("FIGURE tb_acquisition: acq_next loaded in cycle %0d, written in cycle %0d of %0d", ready_cycle,
                 LOOP_WRITE, SLOT_CYCLES);
        if (errors == 0) $display("PASS tb_acquisition (%0d vectors, %0d acquiring)", count, acquired);
        else $display("FAIL tb_acquisition %0d errors", errors);
        $finish;
    end

endmodule
