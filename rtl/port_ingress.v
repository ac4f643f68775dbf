module port_ingress (
    input  wire        port_clk,
    input  wire        pp_rst_n,
    input  wire        port_rst_n,
    input  wire [7:0]  rx_data,
    input  wire        rx_valid,
    input  wire        rx_frame,
    input  wire        slot_sync,
    output wire        fifo_wr_en,
    output wire [49:0] fifo_wr_data,
    input  wire        fifo_wr_full,
    input  wire        fifo_wr_down,
    output wire [15:0] frame_errors_gray,
    output wire [15:0] rx_dropped_gray
);

    localparam MODE_WAIT = 2'd0;
    localparam MODE_RUN  = 2'd1;
    localparam MODE_END  = 2'd2;

    localparam [15:0] GRAY_MAX = 16'h8000;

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

    function [15:0] to_gray;
        input [15:0] value;
        begin
            to_gray = value ^ (value >> 1);
        end
    endfunction

    reg  [7:0]  data_in;
    reg         valid_in;
    reg         frame_in;

    reg         active;
    reg  [1:0]  mode;
    reg         spill;
    reg  [6:0]  channel;
    reg  [2:0]  count;
    reg  [39:0] shift;
    wire        slot_level;
    reg         slot_prev;
    reg         slot_live;
    reg         armed;
    reg         tagged_once;
    reg  [1:0]  phase;

    reg  [2:0]  held;
    reg  [3:0]  backlog;
    reg  [1:0]  errors_backlog;
    reg  [15:0] errors_gray;
    reg  [15:0] dropped_gray;

    // input registers, kept running through the port soft reset
    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            data_in  <= 8'd0;
            valid_in <= 1'b0;
            frame_in <= 1'b0;
        end else begin
            data_in  <= rx_data;
            valid_in <= rx_valid;
            frame_in <= rx_frame;
        end
    end

    // byte classification
    wire take     = active & ~fifo_wr_down;
    wire start    = take & valid_in & frame_in;
    wire cut      = start & (mode == MODE_RUN);
    wire overrun  = take & valid_in & ~frame_in & (mode == MODE_END);
    wire collect  = take & valid_in & ~frame_in & (mode == MODE_RUN);
    wire complete = collect & (count == 3'd5);
    wire refused  = ~take & valid_in & frame_in;

    // every frame byte writes a marker ahead of its instant's records, so the
    // core completes the instant that it cuts without waiting for more bytes.
    // A marker or record that finds the FIFO full spills the rest of its
    // instant, so no later record is taken as another channel.
    wire marked   = start & ~fifo_wr_full;
    wire spilled  = (start | complete) & fifo_wr_full;
    wire written  = complete & ~spill;

    // slot tag
    wire rise       = slot_level & ~slot_prev;
    wire acceptable = ~tagged_once | (phase == 2'd0);
    wire tag        = armed & acceptable;
    wire rejected   = marked & armed & ~acceptable;

    sync_cell u_slot_sync (
        .clk   (port_clk),
        .rst_n (pp_rst_n),
        .d     (slot_sync),
        .q     (slot_level)
    );

    // The synchronizer is cleared in the reset, so a slot_sync level still
    // high at the release would look like a rise. slot_prev reads high until
    // slot_level holds a sample taken after the release, from the third cycle
    // on, so a rise counts only once slot_sync has been seen low out of reset.
    always @(posedge port_clk or negedge pp_rst_n) begin
        if (!pp_rst_n) begin
            slot_live   <= 1'b0;
            slot_prev   <= 1'b0;
            armed       <= 1'b0;
            tagged_once <= 1'b0;
            phase       <= 2'd0;
        end else begin
            slot_live <= active;
            slot_prev <= slot_level | ~slot_live;

            // a frame byte refused while the FIFO is down takes its tag with it
            if (start | refused) begin
                armed <= rise;
            end else if (rise) begin
                armed <= 1'b1;
            end

            if (!take) begin
                tagged_once <= 1'b0;
                phase       <= 2'd0;
            end else if (marked) begin
                if (tag) begin
                    tagged_once <= 1'b1;
                    phase       <= 2'd1;
                end else begin
                    phase <= phase + 2'd1;
                end
            end
        end
    end

    // record assembly
    reg  [2:0] count_next;

    always @(*) begin
        count_next = count;
        if (!take) begin
            count_next = 3'd0;
        end else if (start) begin
            count_next = 3'd1;
        end else if (complete) begin
            count_next = 3'd0;
        end else if (collect) begin
            count_next = count + 3'd1;
        end
    end

    always @(posedge port_clk or negedge pp_rst_n) begin
        if (!pp_rst_n) begin
            active  <= 1'b0;
            mode    <= MODE_WAIT;
            spill   <= 1'b0;
            channel <= 7'd0;
            count   <= 3'd0;
        end else begin
            active <= 1'b1;
            count  <= count_next;

            if (!take) begin
                spill <= 1'b0;
            end else if (start) begin
                spill <= fifo_wr_full;
            end else if (spilled) begin
                spill <= 1'b1;
            end

            if (!take) begin
                mode <= MODE_WAIT;
            end else if (start) begin
                mode    <= MODE_RUN;
                channel <= 7'd0;
            end else if (overrun) begin
                mode <= MODE_WAIT;
            end else if (complete) begin
                channel <= channel + 7'd1;
                if (channel == 7'd95) begin
                    mode <= MODE_END;
                end
            end
        end
    end

    always @(posedge port_clk) begin
        if (valid_in) begin
            shift <= {shift[31:0], data_in};
        end
    end

    assign fifo_wr_en   = start | written;
    assign fifo_wr_data = start ? {tag, 49'h1_0000_0000_0000} : {2'b00, shift, data_in};

    // dropped bytes
    // the counter steps by at most one per cycle so that its Gray value
    // crosses cleanly, and bytes lost together wait in a backlog. held copies
    // the partial byte count and keeps it for one cycle after the port soft
    // reset has cleared the record.
    wire       byte_lost    = valid_in & ~(start | collect);
    wire [2:0] partial_lost = (cut | (~take & (mode == MODE_RUN))) ? count : 3'd0;
    wire [2:0] record_lost  = (complete & (spill | fifo_wr_full)) ? 3'd6 : 3'd0;
    wire [2:0] reset_lost   = (held != count) ? held : 3'd0;
    wire [4:0] pending      = {1'b0, backlog} + {4'd0, byte_lost} + {2'd0, partial_lost}
                            + {2'd0, record_lost} + {2'd0, reset_lost};
    wire [3:0] remaining    = pending[3:0] - 4'd1;

    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            held         <= 3'd0;
            backlog      <= 4'd0;
            dropped_gray <= 16'd0;
        end else begin
            held <= count_next;
            if (pending != 5'd0) begin
                backlog <= remaining;
                if (dropped_gray != GRAY_MAX) begin
                    dropped_gray <= to_gray(to_binary(dropped_gray) + 16'd1);
                end
            end
        end
    end

    // framing errors
    // as for dropped bytes, the counter steps by at most one per cycle. A cut
    // and the tag that its frame byte rejects come in one cycle, so errors
    // that meet wait in a backlog of up to three.
    wire [2:0] errors_due = {1'b0, errors_backlog} + {2'd0, cut | overrun} + {2'd0, rejected};
    wire [2:0] errors_rest = errors_due - 3'd1;

    always @(posedge port_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            errors_backlog <= 2'd0;
            errors_gray    <= 16'd0;
        end else if (errors_due != 3'd0) begin
            errors_backlog <= errors_rest[2] ? 2'd3 : errors_rest[1:0];
            if (errors_gray != GRAY_MAX) begin
                errors_gray <= to_gray(to_binary(errors_gray) + 16'd1);
            end
        end
    end

    assign frame_errors_gray = errors_gray;
    assign rx_dropped_gray   = dropped_gray;

endmodule
