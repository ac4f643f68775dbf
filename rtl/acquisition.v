module acquisition (
    input  wire               clk,
    input  wire               dp_rst_n,
    input  wire               scan_en,
    input  wire [7:0]         cycle,
    input  wire               active,
    input  wire [4:0]         symbol,
    input  wire [159:0]       samples,
    input  wire [31:0]        loop_state,
    output reg  signed [10:0] op_a,
    output reg  signed [9:0]  op_b,
    input  wire signed [20:0] product,
    output reg                acquiring,
    output reg  [31:0]        acq_next
);

    localparam [4:0]        ACQ_FIRST   = 5'd0;
    localparam [4:0]        ACQ_SYMBOLS = 5'd12;
    localparam signed [9:0] LOCK_ALIGN  = 10'sd16;
    localparam [4:0]        LOCK_CONE_Q = 5'd16;
    localparam [2:0]        LOCK_CONE_I = 3'd5;
    localparam [5:0]        MU_START    = 6'd32;
    localparam signed [9:0] THIRD       = 10'sd341;

    // gears by symbol {prior, align shift}
    reg [13:0] gear;

    always @(*) begin
        case (symbol)
            5'd0:    gear = {11'd0,    3'd1};
            5'd1:    gear = {11'd225,  3'd1};
            5'd2:    gear = {11'd334,  3'd2};
            5'd3:    gear = {11'd448,  3'd2};
            5'd4:    gear = {11'd565,  3'd3};
            5'd5:    gear = {11'd680,  3'd3};
            5'd6:    gear = {11'd798,  3'd3};
            5'd7:    gear = {11'd921,  3'd3};
            5'd8:    gear = {11'd1041, 3'd4};
            5'd9:    gear = {11'd1153, 3'd4};
            5'd10:   gear = {11'd1273, 3'd4};
            5'd11:   gear = {11'd1395, 3'd4};
            default: gear = {11'd0,    3'd0};
        endcase
    end

    wire [10:0] prior       = gear[13:3];
    wire [2:0]  align_shift = gear[2:0];

    // atan(2^-k) in 1/4096 turn
    function [11:0] atan;
        input [3:0] k;
        begin
            case (k)
                4'd0:    atan = 12'd512;
                4'd1:    atan = 12'd302;
                4'd2:    atan = 12'd160;
                4'd3:    atan = 12'd81;
                4'd4:    atan = 12'd41;
                4'd5:    atan = 12'd20;
                4'd6:    atan = 12'd10;
                4'd7:    atan = 12'd5;
                4'd8:    atan = 12'd3;
                4'd9:    atan = 12'd1;
                4'd10:   atan = 12'd1;
                default: atan = 12'd0;
            endcase
        end
    endfunction

    // cube terms: a = phi[first] + phi[second] - phi[minus] + turn, angle 3 a - offset, weight 2 if double.
    // The exponents of every term sum to 1, so the turn enters each a once.
    wire [1:0]        term;
    reg  [1:0]        term_first;
    reg               term_second_on;
    reg  [1:0]        term_second;
    reg               term_minus_on;
    reg  [1:0]        term_minus;
    reg  signed [9:0] term_offset;
    reg               term_double;

    always @(*) begin
        term_first     = 2'd1;
        term_second_on = 1'b0;
        term_second    = 2'd0;
        term_minus_on  = 1'b0;
        term_minus     = 2'd0;
        term_offset    = -10'sd121;
        term_double    = 1'b0;
        case (term)
            2'd1: begin
                term_first  = 2'd3;
                term_offset = 10'sd133;
                term_double = 1'b1;
            end
            2'd2: begin
                term_first     = 2'd3;
                term_second_on = 1'b1;
                term_second    = 2'd2;
                term_minus_on  = 1'b1;
                term_minus     = 2'd1;
                term_offset    = 10'sd4;
                term_double    = 1'b1;
            end
            default: ;
        endcase
    end

    wire [5:0] mu      = loop_state[5:0];
    wire [9:0] theta_a = loop_state[15:6];
    wire [9:0] theta_b = loop_state[25:16];
    wire [5:0] freq    = loop_state[31:26];

    wire [4:0] acq_index = symbol - ACQ_FIRST;
    wire       candidate = active && (acq_index < ACQ_SYMBOLS - ACQ_FIRST);
    wire       start     = candidate && (cycle == 8'd0);

    // vectoring rounds: unit 0 takes sample i of antenna A and unit 1, a cycle later, sample i of antenna B,
    // then unit 0 alone takes the cube phasor; a round is the load, then steps 0 to 11
    reg       round_run;
    reg       round_psi;
    reg [1:0] round;
    reg [3:0] step;
    reg       first_load;
    reg       lag_run;
    reg [1:0] lag_round;
    reg [3:0] lag_step;
    reg       second_load;
    wire      lock_step;

    wire first_last  = round_run && (step == 4'd11);
    wire second_last = lag_run && (lag_step == 4'd11);
    wire round_next  = first_last && !round_psi && (round != 2'd3);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            round_run   <= 1'b0;
            round_psi   <= 1'b0;
            round       <= 2'd0;
            step        <= 4'd0;
            first_load  <= 1'b0;
            lag_run     <= 1'b0;
            lag_round   <= 2'd0;
            lag_step    <= 4'd0;
            second_load <= 1'b0;
        end else begin
            if (start || lock_step) begin
                round_run <= 1'b1;
                round_psi <= lock_step;
                round     <= 2'd0;
                step      <= 4'd0;
            end else if (first_last) begin
                round     <= round + 2'd1;
                step      <= 4'd0;
                round_run <= round_next;
            end else if (round_run && !first_load) begin
                step <= step + 4'd1;
            end
            first_load  <= start || lock_step || round_next;
            lag_run     <= round_run && !round_psi;
            lag_round   <= round;
            lag_step    <= step;
            second_load <= first_load && !round_psi;
        end
    end

    wire store_shift = (first_last && !round_psi) || second_last;
    wire psi_ready   = first_last && round_psi;

    // datapath clocks
    reg  busy;
    reg  step_ready;
    wire data_clk;
    wire cordic_clk;
    wire store_clk;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (step_ready) begin
            busy <= 1'b0;
        end
    end

    clock_gate u_data_gate (
        .clk       (clk),
        .enable    (busy),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    clock_gate u_cordic_gate (
        .clk       (clk),
        .enable    (round_run || lag_run),
        .scan_en   (scan_en),
        .gated_clk (cordic_clk)
    );

    clock_gate u_store_gate (
        .clk       (clk),
        .enable    (store_shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    // vector load: sample 2 i + ant as (uI << 10, uQ << 10), cube phasor as ((prior + zI) << 4, zQ << 4)
    reg  signed [12:0] psi_x;
    reg  signed [11:0] z_i;
    reg  signed [11:0] z_q;
    reg  signed [9:0]  sample_i;
    reg  signed [9:0]  sample_q;

    always @(*) begin
        case ({round, second_load})
            3'd0:    {sample_q, sample_i} = samples[19:0];
            3'd1:    {sample_q, sample_i} = samples[39:20];
            3'd2:    {sample_q, sample_i} = samples[59:40];
            3'd3:    {sample_q, sample_i} = samples[79:60];
            3'd4:    {sample_q, sample_i} = samples[99:80];
            3'd5:    {sample_q, sample_i} = samples[119:100];
            3'd6:    {sample_q, sample_i} = samples[139:120];
            default: {sample_q, sample_i} = samples[159:140];
        endcase
    end

    // a vector with negative x is negated, which is exact before the shift
    wire               psi_load   = round_psi && !second_load;
    wire signed [12:0] source_x   = psi_load ? psi_x : {{3{sample_i[9]}}, sample_i};
    wire signed [12:0] source_y   = psi_load ? {z_q[11], z_q} : {{3{sample_q[9]}}, sample_q};
    wire               flip       = source_x[12];
    wire signed [12:0] flip_x     = flip ? -source_x : source_x;
    wire signed [12:0] flip_y     = flip ? -source_y : source_y;
    wire [20:0]        load_x     = psi_load ? {4'd0, flip_x, 4'd0} : {flip_x[10:0], 10'd0};
    wire signed [20:0] load_y     = psi_load ? {{4{flip_y[12]}}, flip_y, 4'd0} : {flip_y[10:0], 10'd0};
    wire [11:0]        load_angle = flip ? 12'd2050 : 12'd2;

    // two units of one step per cycle; x stays in 0 to 1,221,001 and y within +-2^19. A flipped vector
    // starts at half a turn (2,048), and both start values carry the 2 that rounds the angle to 1/1024 turn.
    wire signed [9:0] unit_angle [0:1];

    genvar u;
    generate
        for (u = 0; u < 2; u = u + 1) begin : g_unit
            wire [3:0] k    = (u == 0) ? step : lag_step;
            wire       load = (u == 0) ? first_load : second_load;

            reg  [20:0]        x;
            reg  signed [20:0] y;
            reg  [11:0]        angle;

            wire signed [21:0] x_wide     = {1'b0, x};
            wire signed [21:0] y_wide     = {y[20], y};
            wire               up         = !y[20] && (y != 21'sd0);
            wire signed [21:0] x_next     = up ? (x_wide + (y_wide >>> k)) : (x_wide - (y_wide >>> k));
            wire signed [21:0] y_next     = up ? (y_wide - (x_wide >>> k)) : (y_wide + (x_wide >>> k));
            wire [11:0]        angle_next = up ? (angle + atan(k)) : (angle - atan(k));

            always @(posedge cordic_clk) begin
                if (load) begin
                    x     <= load_x;
                    y     <= load_y;
                    angle <= load_angle;
                end else begin
                    x     <= x_next[20:0];
                    y     <= y_next[20:0];
                    angle <= angle_next;
                end
            end

            assign unit_angle[u] = angle_next[11:2];
        end
    endgenerate

    // sample angles, phi[ant][i] at 10 (2 i + ant) once all eight are in
    reg [79:0] angle_word;

    always @(posedge store_clk) begin
        angle_word <= {first_last ? unit_angle[0] : unit_angle[1], angle_word[79:10]};
    end

    // antenna difference, one pair as each antenna B angle arrives
    reg               pair_ready;
    reg [1:0]         pair;
    reg               diff_ready;
    reg [1:0]         diff_pair;
    reg               spread_done;
    reg signed [9:0]  diff;
    reg signed [9:0]  first_diff;
    reg signed [11:0] spread;
    reg signed [9:0]  delta;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            pair_ready  <= 1'b0;
            pair        <= 2'd0;
            diff_ready  <= 1'b0;
            diff_pair   <= 2'd0;
            spread_done <= 1'b0;
        end else begin
            pair_ready  <= second_last;
            pair        <= lag_round;
            diff_ready  <= pair_ready;
            diff_pair   <= pair;
            spread_done <= diff_ready && (diff_pair == 2'd3);
        end
    end

    // diff and delta load on every cycle, since their inputs hold while the steps that read them run
    wire signed [9:0] spread_step = diff - first_diff;

    always @(posedge data_clk) begin
        diff  <= angle_word[79:70] - angle_word[69:60];
        delta <= first_diff + spread[11:2];
        if (diff_ready && (diff_pair == 2'd0)) begin
            first_diff <= diff;
            spread     <= 12'sd2;
        end else if (diff_ready) begin
            spread <= spread + {{2{spread_step[9]}}, spread_step};
        end
    end

    // cube phasor, phasor p = {term, ant} in cube steps 2 p and 2 p + 1, its table reads two steps later
    reg        cube_run;
    reg  [3:0] cube_step;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cube_run  <= 1'b0;
            cube_step <= 4'd0;
        end else if (spread_done) begin
            cube_run  <= 1'b1;
            cube_step <= 4'd0;
        end else if (cube_run) begin
            cube_step <= cube_step + 4'd1;
            if (cube_step == 4'd15) begin
                cube_run <= 1'b0;
            end
        end
    end

    wire cube_ant    = cube_step[1];
    wire index_step  = cube_run && cube_step[0] && (cube_step <= 4'd11);
    wire table_step  = cube_run && (cube_step >= 4'd2) && (cube_step <= 4'd13);
    wire table_cos   = !cube_step[0];
    assign lock_step = cube_run && (cube_step == 4'd15);
    assign term      = cube_step[3:2];

    wire [9:0] phi [0:3];

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : g_phi
            assign phi[n] = cube_ant ? angle_word[20 * n + 10 +: 10] : angle_word[20 * n +: 10];
        end
    endgenerate

    // antenna A turns by +(delta >>> 1), antenna B by -(delta >>> 1)
    wire signed [9:0] turn_half  = delta >>> 1;
    wire [9:0]        plus_angle = term_second_on ? phi[term_second] : 10'd0;
    wire [9:0]        less_angle = term_minus_on ? phi[term_minus] : 10'd0;
    wire [9:0]        left_sum   = phi[term_first] - less_angle;
    wire [9:0]        right_sum  = cube_ant ? (plus_angle - turn_half) : (plus_angle + turn_half);

    reg  [9:0]        cube_angle;
    reg  [7:0]        cube_index;
    reg               index_double;
    wire [9:0]        cube_alpha = cube_angle + {cube_angle[8:0], 1'b0} - term_offset;

    // both steps of a phasor compute the same cube_angle
    always @(posedge data_clk) begin
        cube_angle <= left_sum + right_sum;
        if (index_step) begin
            cube_index   <= cube_alpha[9:2];
            index_double <= term_double;
        end
    end

    // one table read per step, COS[n] = SIN[n + 64] first
    wire [7:0]        table_index = table_cos ? {cube_index[7:6] + 2'd1, cube_index[5:0]} : cube_index;
    wire signed [7:0] table_value;

    sine_table u_table (
        .index (table_index),
        .value (table_value)
    );

    reg               value_valid;
    reg signed [7:0]  value;
    reg               value_double;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            value_valid <= 1'b0;
        end else begin
            value_valid <= table_step;
        end
    end

    // the two sums swap places on every value, so after the twelve reads, cosine first, zI holds the
    // cosines and zQ the sines
    wire signed [11:0] value_term = value_double ? {{3{value[7]}}, value, 1'b0} : {{4{value[7]}}, value};

    always @(posedge data_clk) begin
        value        <= table_value;
        value_double <= index_double;
        if (spread_done) begin
            z_i <= 12'sd0;
            z_q <= 12'sd0;
        end else if (value_valid) begin
            z_i <= z_q;
            z_q <= z_i + value_term;
        end
    end

    // lock test
    wire [11:0] z_q_size   = z_q[11] ? -z_q : z_q;
    wire [15:0] cone_q     = z_q_size * LOCK_CONE_Q;
    wire [15:0] cone_i     = z_i[10:0] * LOCK_CONE_I;
    wire        z_i_above  = !z_i[11] && (z_i != 12'sd0);
    wire        delta_near = (delta >= -LOCK_ALIGN) && (delta <= LOCK_ALIGN);
    wire        locked     = delta_near && z_i_above && (cone_q <= cone_i);

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            acquiring <= 1'b0;
        end else if (cycle == 8'd0) begin
            acquiring <= 1'b0;
        end else if (lock_step) begin
            acquiring <= candidate && !locked;
        end
    end

    // cube phasor with its prior, loaded on every cycle like diff and delta
    always @(posedge data_clk) begin
        psi_x <= {2'b00, prior} + {z_i[11], z_i};
    end

    // psi x 341 on the shared multiplier, which loop_update leaves in cycle 25
    reg op_valid;
    reg product_ready;

    always @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            op_a          <= 11'sd0;
            op_b          <= 10'sd0;
            op_valid      <= 1'b0;
            product_ready <= 1'b0;
            step_ready    <= 1'b0;
        end else begin
            op_a          <= psi_ready ? {unit_angle[0][9], unit_angle[0]} : 11'sd0;
            op_b          <= psi_ready ? THIRD : 10'sd0;
            op_valid      <= psi_ready;
            product_ready <= op_valid;
            step_ready    <= product_ready;
        end
    end

    // common = (psi 341 + 512) >>> 10, half = delta rounded by the align shift
    wire signed [20:0] product_round = product + 21'sd512;
    wire [9:0]         common        = product_round[19:10];
    wire signed [10:0] delta_wide    = {delta[9], delta};
    wire signed [10:0] delta_bias    = (align_shift == 3'd0) ? 11'sd0 : (11'sd1 <<< (align_shift - 3'd1));
    wire signed [10:0] half_next     = (delta_wide + delta_bias) >>> align_shift;

    reg [9:0] theta_step;
    reg [9:0] half;

    // the product holds psi x 341 only in the product_ready cycle, so theta_step is right only in the
    // step_ready cycle, which is when acq_next takes it
    always @(posedge data_clk) begin
        theta_step <= {{4{freq[5]}}, freq} + common;
        half       <= half_next[9:0];
    end

    // new loop word; the first acquisition symbol restarts mu and the frequency
    wire       restart   = (symbol == ACQ_FIRST);
    wire [9:0] offset_a  = theta_step - half;
    wire [9:0] offset_b  = theta_step + half;
    wire [5:0] mu_next   = restart ? MU_START : mu;
    wire [5:0] freq_next = restart ? 6'd0 : freq;

    wire result_clk;

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (step_ready),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        acq_next <= {freq_next, theta_b + offset_b, theta_a + offset_a, mu_next};
    end

endmodule
