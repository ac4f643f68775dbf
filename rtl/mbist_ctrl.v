module mbist_ctrl (
    input  wire       clk,
    input  wire       core_rst_n,
    input  wire       scan_en,
    input  wire       start,
    input  wire       allowed,
    output wire       bist_hold,
    output wire       busy,
    output wire       done,
    output wire       refused,
    output wire [7:0] fail,
    input  wire [7:0] mismatch,
    output wire       bist_en,
    output wire       bist_men,
    output wire       bist_wen,
    output wire       bist_ren,
    output wire [8:0] bist_addr,
    output wire       bist_data,
    output wire       check,
    output wire       expect_bit
);

    localparam [2:0] PHASE_IDLE  = 3'd0;
    localparam [2:0] PHASE_LEAD  = 3'd1;
    localparam [2:0] PHASE_MARCH = 3'd2;
    localparam [2:0] PHASE_DRAIN = 3'd3;
    localparam [2:0] PHASE_TRAIL = 3'd4;

    reg  [2:0] phase;
    reg  [2:0] count;
    reg  [2:0] element;
    reg  [8:0] address;
    reg        second;
    reg        enable_out;
    reg  [1:0] read_delay;
    reg  [1:0] expect_delay;
    reg        check_out;
    reg        expect_out;
    reg        busy_out;
    reg        done_out;
    reg        refused_out;
    reg  [7:0] fail_out;

    wire gated_clk;

    // the sequencer only runs while busy; the gate also opens during reset
    // so that the reset reaches these flops from any power-up state
    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (busy_out | start | ~core_rst_n),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // march c-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
    wire marching   = (phase == PHASE_MARCH);
    wire has_read   = (element != 3'd0);
    wire has_write  = (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire reading    = marching & has_read & ~second;
    wire writing    = marching & has_write & (second | ~has_read);
    wire pair_first = has_read & has_write & ~second;
    wire at_end     = descending ? (address == 9'd0) : (address == 9'd511);
    wire [2:0] element_next = element + 3'd1;

    always @(posedge gated_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase        <= PHASE_IDLE;
            count        <= 3'd0;
            element      <= 3'd0;
            address      <= 9'd0;
            second       <= 1'b0;
            enable_out   <= 1'b0;
            read_delay   <= 2'd0;
            expect_delay <= 2'd0;
            check_out    <= 1'b0;
            expect_out   <= 1'b0;
            busy_out     <= 1'b0;
            done_out     <= 1'b0;
            refused_out  <= 1'b0;
            fail_out     <= 8'd0;
        end else begin
            read_delay   <= {read_delay[0], reading};
            expect_delay <= {expect_delay[0], ~element[0]};
            check_out    <= read_delay[1];
            expect_out   <= expect_delay[1];

            if (busy_out) begin
                fail_out <= fail_out | mismatch;
            end

            case (phase)
                PHASE_IDLE: begin
                    if (start & allowed) begin
                        phase       <= PHASE_LEAD;
                        count       <= 3'd0;
                        busy_out    <= 1'b1;
                        done_out    <= 1'b0;
                        refused_out <= 1'b0;
                        fail_out    <= 8'd0;
                    end else if (start) begin
                        refused_out <= 1'b1;
                    end
                end

                // two idle cycles, then bist_en with two more
                PHASE_LEAD: begin
                    count <= count + 3'd1;
                    if (count == 3'd1) begin
                        enable_out <= 1'b1;
                    end
                    if (count == 3'd3) begin
                        phase   <= PHASE_MARCH;
                        element <= 3'd0;
                        address <= 9'd0;
                        second  <= 1'b0;
                    end
                end

                PHASE_MARCH: begin
                    if (pair_first) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        if (!at_end) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element == 3'd5) begin
                            phase <= PHASE_DRAIN;
                            count <= 3'd0;
                        end else begin
                            element <= element_next;
                            address <= ((element_next == 3'd3) | (element_next == 3'd4)) ? 9'd511 : 9'd0;
                        end
                    end
                end

                // last compare lands four cycles after the last read
                PHASE_DRAIN: begin
                    count <= count + 3'd1;
                    if (count == 3'd4) begin
                        phase      <= PHASE_TRAIL;
                        count      <= 3'd0;
                        enable_out <= 1'b0;
                    end
                end

                PHASE_TRAIL: begin
                    count <= count + 3'd1;
                    if (count == 3'd1) begin
                        phase    <= PHASE_IDLE;
                        busy_out <= 1'b0;
                        done_out <= 1'b1;
                    end
                end

                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign bist_hold  = busy_out;
    assign busy       = busy_out;
    assign done       = done_out;
    assign refused    = refused_out;
    assign fail       = fail_out;
    assign bist_en    = enable_out;
    assign bist_men   = reading | writing;
    assign bist_wen   = writing;
    assign bist_ren   = reading;
    assign bist_addr  = address;
    assign bist_data  = element[0];
    assign check      = check_out;
    assign expect_bit = expect_out;

endmodule
