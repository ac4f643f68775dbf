module reg_file (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        req_toggle,
    input  wire        req_write,
    input  wire [6:0]  req_addr,
    input  wire [15:0] req_wdata,
    output wire        ack_toggle,
    output wire [15:0] rdata,
    input  wire        dp_down,
    input  wire        port_down,
    input  wire        init_busy,
    input  wire        synced,
    input  wire        bist_busy,
    input  wire        bist_done,
    input  wire        bist_refused,
    input  wire [7:0]  bist_fail,
    input  wire [15:0] frame_errors_gray,
    input  wire [15:0] rx_dropped_gray,
    input  wire        overflow_round,
    input  wire [15:0] round_count,
    input  wire [15:0] symbol_cycles,
    output wire        dp_soft,
    output wire        port_soft,
    output wire        bist_start,
    output wire        bist_allowed,
    output wire [95:0] channel_mode,
    output wire        irq
);

    localparam [6:0] ADDR_ID              = 7'h00;
    localparam [6:0] ADDR_CTRL            = 7'h01;
    localparam [6:0] ADDR_STATUS          = 7'h02;
    localparam [6:0] ADDR_IRQ_STATUS      = 7'h03;
    localparam [6:0] ADDR_IRQ_ENABLE      = 7'h04;
    localparam [6:0] ADDR_FRAME_ERRORS    = 7'h05;
    localparam [6:0] ADDR_RX_DROPPED      = 7'h06;
    localparam [6:0] ADDR_OVERFLOW_ROUNDS = 7'h07;
    localparam [6:0] ADDR_MODE0           = 7'h08;
    localparam [6:0] ADDR_MODE5           = 7'h0d;
    localparam [6:0] ADDR_BIST_FAIL       = 7'h0e;
    localparam [6:0] ADDR_ROUND_COUNT     = 7'h0f;
    localparam [6:0] ADDR_SYMBOL_CYCLES   = 7'h10;

    localparam [15:0] ID_VALUE = 16'h4852;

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

    reg         ack;
    reg         req_seen;
    reg  [15:0] read_value;
    reg  [1:0]  ctrl;
    reg         start;
    reg         allowed;
    reg  [3:0]  irq_status;
    reg  [3:0]  irq_enable;
    reg  [15:0] overflow_rounds;
    reg  [95:0] mode;
    integer     m;
    reg         errors_parity;
    reg         dropped_parity;
    reg         done_prev;
    reg         irq_out;

    wire        req_sync;
    wire [15:0] errors_sync;
    wire [15:0] dropped_sync;

    // request toggle and counters from the other domains
    sync_cell u_req_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (req_toggle),
        .q     (req_sync)
    );

    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_counter_sync
            sync_cell u_errors_sync (
                .clk   (clk),
                .rst_n (core_rst_n),
                .d     (frame_errors_gray[index]),
                .q     (errors_sync[index])
            );

            sync_cell u_dropped_sync (
                .clk   (clk),
                .rst_n (core_rst_n),
                .d     (rx_dropped_gray[index]),
                .q     (dropped_sync[index])
            );
        end
    endgenerate

    // access decode
    wire access       = (req_sync != req_seen);
    wire write_access = access & req_write;
    wire read_access  = access & ~req_write;
    wire write_ctrl   = write_access & (req_addr == ADDR_CTRL);
    wire write_status = write_access & (req_addr == ADDR_IRQ_STATUS);
    wire write_enable = write_access & (req_addr == ADDR_IRQ_ENABLE);

    // interrupt events
    // the rx counters step by one at a time, so every change of a
    // synchronized Gray value flips its parity
    wire errors_event   = (^errors_sync) != errors_parity;
    wire dropped_event  = (^dropped_sync) != dropped_parity;
    wire bist_event     = bist_done & ~done_prev;
    wire [3:0] events   = {bist_event, overflow_round, dropped_event, errors_event};
    wire [3:0] cleared  = write_status ? req_wdata[3:0] : 4'd0;

    // read multiplexer
    reg [15:0] value;

    always @(*) begin
        case (req_addr)
            ADDR_ID:              value = ID_VALUE;
            ADDR_CTRL:            value = {14'd0, ctrl};
            ADDR_STATUS:          value = {8'd0, synced, bist_refused, |bist_fail, bist_done,
                                           bist_busy, init_busy, port_down, dp_down};
            ADDR_IRQ_STATUS:      value = {12'd0, irq_status};
            ADDR_IRQ_ENABLE:      value = {12'd0, irq_enable};
            ADDR_FRAME_ERRORS:    value = to_binary(errors_sync);
            ADDR_RX_DROPPED:      value = to_binary(dropped_sync);
            ADDR_OVERFLOW_ROUNDS: value = overflow_rounds;
            ADDR_BIST_FAIL:       value = {8'd0, bist_fail};
            ADDR_ROUND_COUNT:     value = round_count;
            ADDR_SYMBOL_CYCLES:   value = symbol_cycles;
            7'h08:                value = mode[15:0];
            7'h09:                value = mode[31:16];
            7'h0a:                value = mode[47:32];
            7'h0b:                value = mode[63:48];
            7'h0c:                value = mode[79:64];
            7'h0d:                value = mode[95:80];
            default:              value = 16'd0;
        endcase
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ack             <= 1'b0;
            req_seen        <= 1'b0;
            read_value      <= 16'd0;
            ctrl            <= 2'd0;
            start           <= 1'b0;
            allowed         <= 1'b0;
            irq_status      <= 4'd0;
            irq_enable      <= 4'd0;
            overflow_rounds <= 16'd0;
            mode            <= 96'd0;
            errors_parity   <= 1'b0;
            dropped_parity  <= 1'b0;
            done_prev       <= 1'b0;
            irq_out         <= 1'b0;
        end else begin
            req_seen       <= req_sync;
            // a start is judged by CTRL[0] before the write that carries it
            start          <= write_ctrl & req_wdata[2];
            allowed        <= ctrl[0];
            errors_parity  <= ^errors_sync;
            dropped_parity <= ^dropped_sync;
            done_prev      <= bist_done;
            irq_status     <= (irq_status & ~cleared) | events;
            irq_out        <= |(irq_status & irq_enable);

            if (access) begin
                ack <= ~ack;
            end

            if (read_access) begin
                read_value <= value;
            end

            if (write_ctrl) begin
                ctrl <= req_wdata[1:0];
            end

            if (write_enable) begin
                irq_enable <= req_wdata[3:0];
            end

            for (m = 0; m < 6; m = m + 1) begin
                if (write_access & (req_addr == ADDR_MODE0 + m)) begin
                    mode[16 * m +: 16] <= req_wdata;
                end
            end

            if (overflow_round & (overflow_rounds != 16'hffff)) begin
                overflow_rounds <= overflow_rounds + 16'd1;
            end
        end
    end

    assign ack_toggle   = ack;
    assign rdata        = read_value;
    assign dp_soft      = ctrl[0];
    assign port_soft    = ctrl[1];
    assign bist_start   = start;
    assign bist_allowed = allowed;
    assign channel_mode = mode;
    assign irq          = irq_out;

endmodule
