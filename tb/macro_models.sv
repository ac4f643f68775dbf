// the kit's SRAMs as their functional model builds them, from the kit's own
// behavioural core, with a stuck-at bit on the read data that the bench can
// plant on one instance through the package bench_faults

module macro_read_fault #(
    parameter WIDTH = 64,
    parameter FAULT_BIT = 0
) (
    input  wire [WIDTH-1:0] core_dout,
    output wire [WIDTH-1:0] dout
);

    bit planted = 0;
    bit stuck = 0;

    // the bench names the instance by the end of its path, the same in the RTL and the netlists
    always @(bench_faults::serial) begin : select
        string here;
        bit match;
        here = $sformatf("%m");
        match = 0;
        if (bench_faults::place.len() > 0)
            for (int k = 0; k + bench_faults::place.len() <= here.len(); k++)
                if (here.substr(k, k + bench_faults::place.len() - 1) == bench_faults::place)
                    match = 1;
        if (match && !planted)
            bench_faults::planted = bench_faults::planted + 1;
        if (!match && planted)
            bench_faults::planted = bench_faults::planted - 1;
        planted = match;
        stuck = bench_faults::level;
    end

    wire [WIDTH-1:0] mask = {{(WIDTH - 1){1'b0}}, 1'b1} << FAULT_BIT;
    assign dout = planted ? ((core_dout & ~mask) | (stuck ? mask : {WIDTH{1'b0}})) : core_dout;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    wire [63:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(64),
        .P_ADDR_WIDTH(9)
    ) u_core (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
        .A_DLY(A_DLY), .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM),
        .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
    );

    macro_read_fault #(.WIDTH(64), .FAULT_BIT(45)) u_fault (.core_dout(core_dout), .dout(A_DOUT));

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    wire [31:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(9)
    ) u_core (
        .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
        .A_DLY(A_DLY), .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM),
        .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
    );

    macro_read_fault #(.WIDTH(32), .FAULT_BIT(21)) u_fault (.core_dout(core_dout), .dout(A_DOUT));

endmodule
