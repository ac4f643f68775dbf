module sram_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        dp_rst_n,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [8:0]  addr,
    input  wire [31:0] din,
    input  wire [31:0] bm,
    output reg  [31:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [8:0]  bist_addr,
    input  wire        bist_data
);

    wire [31:0] macro_dout;
    wire        macro_men;

    // BIST inputs registered beside the macro, so that the controller's
    // nets across the die have a whole cycle. keep stops synthesis from
    // merging the equal copies of the eight wrappers into one set, which
    // would leave one register driving every macro from far away.
    reg        bist_en_q;
    reg        bist_men_q;
    reg        bist_wen_q;
    reg        bist_ren_q;
    reg  [8:0] bist_addr_q;
    reg        bist_data_q;

    (* keep *)
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_q   <= 1'b0;
            bist_men_q  <= 1'b0;
            bist_wen_q  <= 1'b0;
            bist_ren_q  <= 1'b0;
            bist_addr_q <= 9'd0;
            bist_data_q <= 1'b0;
        end else begin
            bist_en_q   <= bist_en;
            bist_men_q  <= bist_men;
            bist_wen_q  <= bist_wen;
            bist_ren_q  <= bist_ren;
            bist_addr_q <= bist_addr;
            bist_data_q <= bist_data;
        end
    end

    // functional accesses stop while the datapath is held in reset
    assign macro_men = men & dp_rst_n;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en_q),
        .A_BIST_MEN  (bist_men_q),
        .A_BIST_WEN  (bist_wen_q),
        .A_BIST_REN  (bist_ren_q),
        .A_BIST_ADDR (bist_addr_q),
        .A_BIST_DIN  ({32{bist_data_q}}),
        .A_BIST_BM   ({32{1'b1}})
    );

    // read data register beside the pins
    always @(posedge clk) begin
        dout <= macro_dout;
    end

    // macro rule: no access in the cycle before or after A_BIST_EN changes
    reg  seen_en_q;
    reg  seen_en_qq;
    reg  access_q;
    reg  [1:0] history;
    wire access_now = bist_en_q ? bist_men_q : macro_men;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seen_en_q  <= 1'b0;
            seen_en_qq <= 1'b0;
            access_q   <= 1'b0;
            history    <= 2'd0;
        end else begin
            seen_en_q  <= bist_en_q;
            seen_en_qq <= seen_en_q;
            access_q   <= access_now;
            history    <= {history[0], 1'b1};
            if (history[0] && (bist_en_q != seen_en_q)) begin
                assert (!access_now && !access_q);
            end
            if (history[1] && (seen_en_q != seen_en_qq)) begin
                assert (!access_now);
            end
        end
    end

endmodule
