module ingress_queue #(
    parameter WIDTH     = 50,
    parameter ADDR_BITS = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             down,
    output wire             source_rd_en,
    input  wire [WIDTH-1:0] source_data,
    input  wire             source_empty,
    input  wire             rd_en,
    output wire [WIDTH-1:0] rd_data,
    output wire             rd_empty
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg  [WIDTH-1:0]   storage [0:DEPTH-1];
    reg  [ADDR_BITS:0] wr_pointer;
    reg  [ADDR_BITS:0] rd_pointer;

    wire full  = (wr_pointer == {~rd_pointer[ADDR_BITS], rd_pointer[ADDR_BITS-1:0]});
    wire empty = (wr_pointer == rd_pointer);
    wire write = !source_empty && !full && !down;
    wire read  = rd_en && !empty;

    // pointers, cleared while the crossing FIFO is down
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_pointer <= {(ADDR_BITS + 1){1'b0}};
            rd_pointer <= {(ADDR_BITS + 1){1'b0}};
        end else if (down) begin
            wr_pointer <= {(ADDR_BITS + 1){1'b0}};
            rd_pointer <= {(ADDR_BITS + 1){1'b0}};
        end else begin
            if (write) begin
                wr_pointer <= wr_pointer + 1'b1;
            end
            if (read) begin
                rd_pointer <= rd_pointer + 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (write) begin
            storage[wr_pointer[ADDR_BITS-1:0]] <= source_data;
        end
    end

    assign source_rd_en = write;
    assign rd_data      = storage[rd_pointer[ADDR_BITS-1:0]];
    assign rd_empty     = empty || down;

endmodule
