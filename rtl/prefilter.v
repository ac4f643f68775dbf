module prefilter (
    input  wire         clk,
    input  wire         dp_rst_n,
    input  wire         clear_req,
    output wire         clear_done,
    input  wire         pf_valid,
    output wire         pf_ready,
    input  wire [6:0]   pf_channel,
    input  wire [3:0]   pf_instant,
    input  wire [47:0]  pf_data,
    input  wire         pf_zero,
    output wire         pf_done,
    input  wire         trk_win_req,
    input  wire [1:0]   trk_win_bank,
    input  wire [8:0]   trk_win_addr,
    output wire [63:0]  trk_win_data,
    output wire [2:0]   win_men,
    output wire [2:0]   win_wen,
    output wire [2:0]   win_ren,
    output wire [26:0]  win_addr,
    output wire [191:0] win_din,
    input  wire [191:0] win_dout
);

    localparam IDLE  = 3'd0;
    localparam SUM   = 3'd1;
    localparam WRITE = 3'd2;
    localparam DATA  = 3'd3;
    localparam COPY  = 3'd4;
    localparam CLEAR = 3'd5;

    reg [2:0]  state;
    reg [2:0]  tap;
    reg        tap4_only;
    reg [47:0] sample;
    reg [1:0]  bank;
    reg [4:0]  row;
    reg [3:0]  instant;
    reg [63:0] sum_q;
    reg [63:0] read_q;
    reg [191:0] din_q;
    reg        done_q;
    reg        trk_req_d1;
    reg [1:0]  trk_bank_d1;
    reg [2:0]  read_pick;
    reg [2:0]  read_tap;
    reg        read_waiting;
    reg        read_valid;
    reg [1:0]  read_flight;
    reg [8:0]  clear_addr;
    reg        clear_finished;
    reg        zero_din;

    // term of one 12-bit component for tap k, h = (-8, 64, 144, 64, -8)
    function [15:0] tap_term;
        input [11:0] x;
        input [2:0]  k;
        reg   [12:0] negated;
        reg   [15:0] nine;
        begin
            negated = 13'd0 - {x[11], x};
            nine    = {x[11], x, 3'd0} + {{4{x[11]}}, x};
            case (k)
                3'd1, 3'd3: tap_term = {{3{x[11]}}, x, 1'b0};
                3'd2:       tap_term = {nine[15], nine[15:1]};
                default:    tap_term = {{5{negated[12]}}, negated[12:2]};
            endcase
        end
    endfunction

    // window word {Q_B, I_B, Q_A, I_A} from record {I_A, Q_A, I_B, Q_B}
    wire [63:0] term_now = {tap_term(sample[11:0],  tap),
                            tap_term(sample[23:12], tap),
                            tap_term(sample[35:24], tap),
                            tap_term(sample[47:36], tap)};

    // reads run one tap ahead of the writes: the read for tap t + 1 goes out
    // while tap t is summed and copied, and at most one read word is held
    wire       consume     = (state == DATA) && read_valid;
    wire       read_free   = !read_waiting || consume;
    wire       read_state  = (state == SUM) || (state == COPY) || (state == DATA);
    wire       read_want   = read_state && !tap4_only && (read_tap != 3'd4) && read_free;
    wire       write_want  = (state == WRITE);
    wire       clearing    = (state == CLEAR);

    // macro arbitration, tracker first
    // a read also waits for a tracker read on another macro, so the two never return
    // in the same cycle and share one data multiplexer
    wire       blocked     = trk_win_req && ((trk_win_bank == bank) || read_want || clearing);
    wire       read_issue  = read_want && !blocked;
    wire       write_issue = write_want && !blocked;
    wire       clear_issue = clearing && !blocked;
    wire [2:0] access_tap  = read_want ? read_tap : tap;
    wire [3:0] word        = instant + {1'b0, access_tap};
    wire [8:0] pf_addr     = clearing ? clear_addr : {row, word};
    wire       last_tap    = (tap == 3'd3) || (tap4_only && (tap == 3'd4));

    genvar m;
    generate
        for (m = 0; m < 3; m = m + 1) begin : g_macro
            wire trk_hit = trk_win_req && (trk_win_bank == m);
            wire pf_hit  = ((read_issue || write_issue) && (bank == m)) || clear_issue;
            assign win_men[m]          = trk_hit || pf_hit;
            assign win_wen[m]          = pf_hit && !read_want;
            assign win_ren[m]          = trk_hit || (pf_hit && read_want);
            assign win_addr[9*m+8:9*m] = trk_hit ? trk_win_addr : pf_addr;
            assign win_din[64*m+63:64*m] = zero_din ? 64'd0 : din_q[64*m+63:64*m];
        end
    endgenerate

    // read data multiplexer, one-hot select registered a cycle ahead
    wire [1:0]  pick_bank = trk_req_d1 ? trk_bank_d1 : bank;
    wire [63:0] read_word = ({64{read_pick[0]}} & win_dout[63:0]) |
                            ({64{read_pick[1]}} & win_dout[127:64]) |
                            ({64{read_pick[2]}} & win_dout[191:128]);

    assign trk_win_data = read_word;

    wire [63:0] addend = (state == DATA) ? read_q : 64'd0;

    // tap sequencer: tap 4 is written first, then taps 0 to 3
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            state          <= IDLE;
            tap            <= 3'd4;
            done_q         <= 1'b0;
            clear_addr     <= 9'd0;
            clear_finished <= 1'b0;
        end else begin
            done_q <= 1'b0;
            if (!clear_req) begin
                clear_finished <= 1'b0;
            end
            case (state)
                IDLE: begin
                    clear_addr <= 9'd0;
                    if (clear_req && !clear_finished) begin
                        state <= CLEAR;
                    end else if (pf_valid) begin
                        tap   <= 3'd4;
                        state <= pf_zero ? WRITE : SUM;
                    end
                end
                CLEAR: begin
                    if (clear_issue) begin
                        clear_addr <= clear_addr + 9'd1;
                        if (clear_addr == 9'd511) begin
                            clear_finished <= 1'b1;
                            state          <= IDLE;
                        end
                    end
                end
                SUM: begin
                    state <= COPY;
                end
                COPY: begin
                    state <= WRITE;
                end
                WRITE: begin
                    if (write_issue) begin
                        if (last_tap) begin
                            done_q <= 1'b1;
                            state  <= IDLE;
                        end else begin
                            tap   <= (tap == 3'd4) ? 3'd0 : tap + 3'd1;
                            state <= DATA;
                        end
                    end
                end
                DATA: begin
                    if (read_valid) begin
                        state <= COPY;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // read tracking; a read word arrives two cycles after its access
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            read_tap     <= 3'd4;
            read_waiting <= 1'b0;
            read_valid   <= 1'b0;
            read_flight  <= 2'd0;
        end else begin
            read_flight <= {read_flight[0], read_issue};
            if (pf_ready && pf_valid) begin
                read_tap <= 3'd0;
            end else if (read_issue) begin
                read_tap <= (read_tap == 3'd3) ? 3'd4 : read_tap + 3'd1;
            end
            if (read_issue) begin
                read_waiting <= 1'b1;
            end else if (consume) begin
                read_waiting <= 1'b0;
            end
            if (read_flight[1]) begin
                read_valid <= 1'b1;
            end else if (consume) begin
                read_valid <= 1'b0;
            end
        end
    end

    // record and sums
    always @(posedge clk) begin
        if (pf_ready && pf_valid) begin
            sample    <= pf_data;
            bank      <= pf_channel[6:5];
            row       <= pf_channel[4:0];
            instant   <= pf_instant;
            // adding zero leaves taps 0 to 3 unchanged, so a zero record only writes tap 4
            tap4_only <= pf_zero;
        end

        if (state == SUM || consume) begin
            sum_q[15:0]  <= addend[15:0]  + term_now[15:0];
            sum_q[31:16] <= addend[31:16] + term_now[31:16];
            sum_q[47:32] <= addend[47:32] + term_now[47:32];
            sum_q[63:48] <= addend[63:48] + term_now[63:48];
        end

        // the window macros lie up to 2.4 mm apart, and the read word takes
        // its own cycle to cross to the adder
        if (read_flight[1]) begin
            read_q <= read_word;
        end
    end

    // write data, one copy beside each window macro
    genvar n;
    generate
        for (n = 0; n < 3; n = n + 1) begin : g_write_data
            always @(posedge clk) begin
                if (state == COPY && bank == n) begin
                    din_q[64*n+63:64*n] <= sum_q;
                end
            end
        end
    endgenerate

    // a zero record and the restart clear write zeros from a flop of their own
    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            zero_din <= 1'b0;
        end else if (state == IDLE) begin
            if (clear_req && !clear_finished) begin
                zero_din <= 1'b1;
            end else if (pf_valid) begin
                zero_din <= pf_zero;
            end
        end
    end

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            trk_req_d1  <= 1'b0;
            trk_bank_d1 <= 2'd0;
            read_pick   <= 3'd0;
        end else begin
            trk_req_d1   <= trk_win_req;
            trk_bank_d1  <= trk_win_bank;
            read_pick[0] <= (pick_bank == 2'd0);
            read_pick[1] <= (pick_bank == 2'd1);
            read_pick[2] <= (pick_bank == 2'd2);
        end
    end

    assign pf_ready   = (state == IDLE) && !(clear_req && !clear_finished);
    assign pf_done    = done_q;
    assign clear_done = clear_finished;

endmodule
