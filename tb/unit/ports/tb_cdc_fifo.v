`timescale 1ns/1ps
module tb_cdc_fifo;

    parameter WIDTH      = 24;
    parameter ADDR_BITS  = 4;
    parameter QUEUE_BITS = 0;
    parameter real WR_HALF = 17.36;
    parameter real RD_HALF = 4.34;

    localparam DEPTH = (1 << ADDR_BITS) + (QUEUE_BITS > 0 ? 1 << QUEUE_BITS : 0);

    reg              wr_clk = 1'b0;
    reg              rd_clk = 1'b0;
    reg              wr_rst_n = 1'b0;
    reg              rd_rst_n = 1'b0;
    reg              wr_en = 1'b0;
    reg  [WIDTH-1:0] wr_data = 0;
    reg              rd_en = 1'b0;
    wire             wr_full;
    wire             wr_down;
    wire [WIDTH-1:0] rd_data;
    wire             rd_empty;
    wire             rd_down;
    wire             fifo_rd_en;
    wire [WIDTH-1:0] fifo_rd_data;
    wire             fifo_rd_empty;

    cdc_fifo #(
        .WIDTH     (WIDTH),
        .ADDR_BITS (ADDR_BITS)
    ) dut (
        .wr_clk   (wr_clk),
        .wr_rst_n (wr_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_data),
        .wr_full  (wr_full),
        .wr_down  (wr_down),
        .rd_clk   (rd_clk),
        .rd_rst_n (rd_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_rd_data),
        .rd_empty (fifo_rd_empty),
        .rd_down  (rd_down)
    );

    // the ingress queue behind the crossing FIFO, as horsefly_core builds it
    generate
        if (QUEUE_BITS > 0) begin : g_queue
            ingress_queue #(
                .WIDTH     (WIDTH),
                .ADDR_BITS (QUEUE_BITS)
            ) u_queue (
                .clk          (rd_clk),
                .rst_n        (rd_rst_n),
                .down         (rd_down),
                .source_rd_en (fifo_rd_en),
                .source_data  (fifo_rd_data),
                .source_empty (fifo_rd_empty),
                .rd_en        (rd_en),
                .rd_data      (rd_data),
                .rd_empty     (rd_empty)
            );
        end else begin : g_direct
            assign fifo_rd_en = rd_en;
            assign rd_data    = fifo_rd_data;
            assign rd_empty   = fifo_rd_empty;
        end
    endgenerate

    // unrelated clocks with a slow drift
    real wr_half;
    real rd_half;
    initial begin
        wr_half = WR_HALF;
        forever begin
            #(wr_half) wr_clk = ~wr_clk;
        end
    end
    initial begin
        rd_half = RD_HALF;
        forever begin
            #(rd_half) rd_clk = ~rd_clk;
        end
    end

    integer errors = 0;
    integer seed = 1;
    integer inject = 0;
    integer next_seq = 1;
    integer session_first = 1;
    integer expected_first = 1;
    integer last_read = 0;
    integer reads = 0;
    integer writes = 0;
    integer first_writes = 0;
    integer sessions = 0;
    reg     rd_session_open = 1'b0;
    reg     wr_down_prev = 1'b1;
    reg     writing = 1'b1;
    reg     reading = 1'b1;

    // writer: sequence numbers, and a write in the first cycle after down
    always @(posedge wr_clk) begin
        if (wr_down) begin
            session_first = next_seq;
        end
        if (wr_en && !wr_full) begin
            next_seq = next_seq + 1;
            writes = writes + 1;
        end
        #0.1;
        wr_en   <= 1'b0;
        if (!wr_down && wr_down_prev && writing) begin
            wr_en   <= 1'b1;
            first_writes = first_writes + 1;
        end else if (writing && ($random(seed) & 3) != 0) begin
            wr_en <= 1'b1;
        end
        wr_data      <= next_seq;
        wr_down_prev <= wr_down;
    end

    // first write after down must not see full
    always @(posedge wr_clk) begin
        if (wr_en && !wr_down && wr_down_prev && wr_full) begin
            $display("ERROR: write refused in the first cycle after down at %0t", $time);
            errors = errors + 1;
        end
    end

    // reader: a session starts with the first write of the writer session
    // seen while the reader was down, and runs without gaps
    always @(posedge rd_clk) begin
        if (rd_down) begin
            rd_session_open = 1'b0;
            expected_first  = session_first;
        end else if (rd_en && !rd_empty) begin
            reads = reads + 1;
            if (^rd_data === 1'bx) begin
                $display("ERROR: unknown read data at %0t", $time);
                errors = errors + 1;
            end else if (!rd_session_open) begin
                sessions = sessions + 1;
                if (rd_data != expected_first) begin
                    $display("ERROR: session starts with %0d, expected %0d at %0t", rd_data, expected_first, $time);
                    errors = errors + 1;
                end
            end else if (rd_data != last_read + 1) begin
                $display("ERROR: read %0d after %0d at %0t", rd_data, last_read, $time);
                errors = errors + 1;
            end
            rd_session_open = 1'b1;
            last_read = rd_data;
        end
        #0.1;
        rd_en <= reading && (($random(seed) & 3) != 0);
    end

    // fault injection: skipped sequence numbers must be caught
    always @(posedge wr_clk) begin
        if (inject != 0 && writes >= 500 && writes < 600 && writes % 10 == 0 && wr_en && !wr_full) begin
            next_seq = next_seq + 1;
        end
    end

    integer round;
    integer hold;
    integer wait_time;
    integer held;

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("inject=%d", inject)) begin
        end
        #(100);
        wr_rst_n = 1'b1;
        #(37);
        rd_rst_n = 1'b1;

        // the reader stops in one round in four, so that resets also meet
        // words held on the read side
        for (round = 0; round < 300; round = round + 1) begin
            reading = ($random(seed) & 3) != 0;
            wait_time = 200 + ($random(seed) & 1023);
            #(wait_time);
            // the request must outlast the far synchronizer
            hold = 4 * (WR_HALF > RD_HALF ? WR_HALF : RD_HALF) * 2 + ($random(seed) & 255);
            case ($random(seed) & 3)
                0: begin
                    wr_rst_n = 1'b0;
                    #(hold);
                    wr_rst_n = 1'b1;
                end
                1: begin
                    rd_rst_n = 1'b0;
                    #(hold);
                    rd_rst_n = 1'b1;
                end
                2: begin
                    wr_rst_n = 1'b0;
                    #(hold / 3);
                    rd_rst_n = 1'b0;
                    #(hold);
                    wr_rst_n = 1'b1;
                    #(hold / 5);
                    rd_rst_n = 1'b1;
                end
                default: begin
                    // clock drift between resets
                    wr_half = WR_HALF * (0.97 + 0.06 * ($random(seed) & 255) / 255.0);
                    rd_half = RD_HALF * (0.97 + 0.06 * ($random(seed) & 255) / 255.0);
                end
            endcase
        end

        // with the reader stopped the writer must fill exactly the depth and
        // then see full, and the reader must take every word in order after it
        reading = 1'b1;
        #(2000);
        reading = 1'b0;
        #((4 * DEPTH + 40) * 2.2 * WR_HALF + 20 * RD_HALF);
        held = next_seq - 1 - last_read;
        if (wr_full !== 1'b1 || held != DEPTH) begin
            $display("ERROR: %0d words held with the reader stopped, full %b, depth %0d", held, wr_full, DEPTH);
            errors = errors + 1;
        end
        reading = 1'b1;

        // drain
        #(2000);
        writing = 1'b0;
        #(4000);
        if (last_read != next_seq - 1) begin
            $display("ERROR: drained to %0d, last written %0d", last_read, next_seq - 1);
            errors = errors + 1;
        end
        if (sessions < 100 || reads < 1000) begin
            $display("ERROR: too little traffic, %0d sessions, %0d reads", sessions, reads);
            errors = errors + 1;
        end
        $display("cdc_fifo ADDR_BITS=%0d QUEUE_BITS=%0d: %0d writes, %0d reads, %0d sessions, %0d first-cycle writes, %0d words held when full",
                 ADDR_BITS, QUEUE_BITS, writes, reads, sessions, first_writes, held);
        if (errors == 0) begin
            $display("PASS tb_cdc_fifo");
        end else begin
            $display("FAIL tb_cdc_fifo %0d errors", errors);
        end
        $finish;
    end

endmodule
