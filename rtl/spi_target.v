module spi_target (
    input  wire        spi_sck,
    input  wire        spi_csn,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        rst_n,
    input  wire        test_mode,
    output wire        req_toggle,
    output wire        req_write,
    output wire [6:0]  req_addr,
    output wire [15:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [15:0] rdata
);

    reg  [5:0]  bit_count;
    reg  [15:0] shift;
    reg  [7:0]  command;
    reg         miso_out;

    reg         toggle;
    reg         write;
    reg  [6:0]  address;
    reg  [15:0] wdata;

    reg         frame_clocked;

    wire        ack_seen;

    // frame reset: spi_csn high clears the shift logic without a synchronizer
    wire frame_rst_n = test_mode ? rst_n : (rst_n & ~spi_csn);

    // frame_clocked records a rising spi_sck edge since spi_csn fell, and only
    // spi_csn high clears it. rst_n inside a frame that spi_sck has already
    // clocked leaves bit_count at 0 with frame_clocked set, and the shift logic
    // then ignores the rest of the frame until spi_csn rises.
    wire csn_rst_n   = test_mode ? rst_n : ~spi_csn;
    wire frame_cut   = frame_clocked & (bit_count == 6'd0);

    wire command_done = (bit_count == 6'd7);
    wire dummy_done   = (bit_count == 6'd15);
    wire data_done    = (bit_count == 6'd23);
    wire read_phase   = (bit_count >= 6'd16) & (bit_count <= 6'd30);
    wire is_read      = command[7];

    // read data only once the core has answered this request
    wire [15:0] answer = (ack_seen == toggle) ? rdata : 16'd0;

    sync_cell u_ack_sync (
        .clk   (spi_sck),
        .rst_n (rst_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    always @(posedge spi_sck or negedge csn_rst_n) begin
        if (!csn_rst_n) begin
            frame_clocked <= 1'b0;
        end else begin
            frame_clocked <= 1'b1;
        end
    end

    // shift logic
    always @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= 6'd0;
            shift     <= 16'd0;
            command   <= 8'd0;
            miso_out  <= 1'b0;
        end else if (!frame_cut) begin
            if (bit_count != 6'd32) begin
                bit_count <= bit_count + 6'd1;
            end

            if (command_done) begin
                command <= {shift[6:0], spi_mosi};
            end

            if (dummy_done & is_read) begin
                shift    <= {answer[14:0], 1'b0};
                miso_out <= answer[15];
            end else begin
                shift    <= {shift[14:0], spi_mosi};
                miso_out <= read_phase & is_read & shift[15];
            end
        end
    end

    // requests, held until the next one
    always @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            toggle  <= 1'b0;
            write   <= 1'b0;
            address <= 7'd0;
            wdata   <= 16'd0;
        end else if (command_done & shift[6]) begin
            toggle  <= ~toggle;
            write   <= 1'b0;
            address <= {shift[5:0], spi_mosi};
        end else if (data_done & ~is_read) begin
            toggle  <= ~toggle;
            write   <= 1'b1;
            address <= command[6:0];
            wdata   <= {shift[14:0], spi_mosi};
        end
    end

    assign spi_miso   = miso_out;
    assign req_toggle = toggle;
    assign req_write  = write;
    assign req_addr   = address;
    assign req_wdata  = wdata;

endmodule
