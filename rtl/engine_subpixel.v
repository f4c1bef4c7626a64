module engine_subpixel (
    input  wire         clk_core,
    input  wire         scan_en,
    input  wire [7:0]   load,
    input  wire [5:0]   winner,
    input  wire [4:0]   available,
    input  wire [104:0] samples,
    output wire [11:0]  disparity
);
    // samples around the winner, index 0 is c[-2]
    wire [22:0] score_m2 = {{2{samples[20]}}, samples[20:0]};
    wire [22:0] score_m1 = {{2{samples[41]}}, samples[41:21]};
    wire [22:0] score_0 = {{2{samples[62]}}, samples[62:42]};
    wire [22:0] score_p1 = {{2{samples[83]}}, samples[83:63]};
    wire [22:0] score_p2 = {{2{samples[104]}}, samples[104:84]};

    // gradient and curvature at the winner, and at the sample on either side
    wire [22:0] gradient = score_p1 - score_m1;
    wire [22:0] gradient_negated = score_m1 - score_p1;
    wire [22:0] curvature = score_p1 + score_m1 - {score_0[21:0], 1'b0};
    wire [22:0] curvature_negated = {score_0[21:0], 1'b0} - score_p1 - score_m1;

    reg  [22:0] g0_1;
    reg  [22:0] h0_1;
    reg  [22:0] dividend_1;
    reg  [22:0] divisor_1;
    reg  [22:0] gradient_up_1;
    reg  [22:0] gradient_down_1;
    reg  [22:0] curvature_up_1;
    reg  [22:0] curvature_down_1;
    reg  [5:0]  winner_1;
    reg  [4:0]  available_1;
    reg         down_1;
    reg         concave_1;
    wire        stage1_clk;

    clock_gate u_gate_stage1 (
        .clk(clk_core),
        .enable(load[0]),
        .test_enable(scan_en),
        .gated_clk(stage1_clk)
    );

    always @(posedge stage1_clk) begin
        g0_1 <= gradient;
        h0_1 <= curvature;
        dividend_1 <= gradient[22] ? gradient_negated : gradient;
        divisor_1 <= curvature_negated;
        gradient_up_1 <= score_p2 - score_0;
        gradient_down_1 <= score_0 - score_m2;
        curvature_up_1 <= score_p2 + score_0 - {score_p1[21:0], 1'b0};
        curvature_down_1 <= score_0 + score_m2 - {score_m1[21:0], 1'b0};
        winner_1 <= winner;
        available_1 <= available;
        down_1 <= gradient[22];
        concave_1 <= curvature[22];
    end

    // step one: differences toward the side that t1 points to, qdiv starts
    wire [22:0] gradient_far = down_1 ? gradient_down_1 : gradient_up_1;
    wire [22:0] curvature_far = down_1 ? curvature_down_1 : curvature_up_1;

    reg  [30:0] g0_2;
    reg  [30:0] nh0_2;
    reg  [23:0] gradient_step_2;
    reg  [23:0] curvature_step_2;
    reg  [5:0]  winner_2;
    reg         down_2;
    reg         first_2;
    reg         far_2;
    wire        stage2_clk;

    clock_gate u_gate_stage2 (
        .clk(clk_core),
        .enable(load[1]),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge stage2_clk) begin
        g0_2 <= {{2{g0_1[22]}}, g0_1, 6'd0};
        nh0_2 <= {{2{divisor_1[22]}}, divisor_1, 6'd0};
        gradient_step_2 <= {gradient_far[22], gradient_far} - {g0_1[22], g0_1};
        curvature_step_2 <= {h0_1[22], h0_1} - {curvature_far[22], curvature_far};
        winner_2 <= winner_1;
        down_2 <= down_1;
        first_2 <= available_1[1] && available_1[3] && concave_1;
        far_2 <= down_1 ? available_1[0] : available_1[4];
    end

    wire [1:0] first_bits;
    wire [1:0] second_bits;
    wire [1:0] third_bits;
    wire [5:0] first_quotient;

    engine_qdiv #(
        .WIDTH(23)
    ) u_qdiv_first (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(load[3:1]),
        .dividend(dividend_1),
        .divisor(divisor_1),
        .first_bits(first_bits),
        .second_bits(second_bits),
        .third_bits(third_bits),
        .quotient(first_quotient)
    );

    // G and -H gather a * (gn - g0) and a * (h0 - hn) as the quotient bits of
    // step one arrive. Three times each step is formed early, so that the last
    // two stages add only two operands
    wire [30:0] gradient_step = {{7{gradient_step_2[23]}}, gradient_step_2};
    wire [30:0] curvature_step = {{7{curvature_step_2[23]}}, curvature_step_2};

    reg  [30:0] g_3;
    reg  [30:0] h_3;
    reg  [30:0] gradient_step_3;
    reg  [30:0] curvature_step_3;
    reg  [30:0] gradient_triple_3;
    reg  [30:0] curvature_triple_3;
    reg  [5:0]  winner_3;
    reg         down_3;
    reg         first_3;
    reg         far_3;
    wire        stage3_clk;

    clock_gate u_gate_stage3 (
        .clk(clk_core),
        .enable(load[2]),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    always @(posedge stage3_clk) begin
        if (first_bits[1]) begin
            g_3 <= g0_2 + (gradient_step << 5);
            h_3 <= nh0_2 + (curvature_step << 5);
        end else if (first_bits[0]) begin
            g_3 <= g0_2 + (gradient_step << 4);
            h_3 <= nh0_2 + (curvature_step << 4);
        end else begin
            g_3 <= g0_2;
            h_3 <= nh0_2;
        end
        gradient_step_3 <= gradient_step;
        curvature_step_3 <= curvature_step;
        gradient_triple_3 <= gradient_step + (gradient_step << 1);
        curvature_triple_3 <= curvature_step + (curvature_step << 1);
        winner_3 <= winner_2;
        down_3 <= down_2;
        first_3 <= first_2;
        far_3 <= far_2;
    end

    reg  [30:0] g_add_3;
    reg  [30:0] h_add_3;

    always @(*) begin
        case (second_bits)
            2'd1: g_add_3 = gradient_step_3;
            2'd2: g_add_3 = gradient_step_3 << 1;
            2'd3: g_add_3 = gradient_triple_3;
            default: g_add_3 = 31'd0;
        endcase
        case (second_bits)
            2'd1: h_add_3 = curvature_step_3;
            2'd2: h_add_3 = curvature_step_3 << 1;
            2'd3: h_add_3 = curvature_triple_3;
            default: h_add_3 = 31'd0;
        endcase
    end

    reg  [30:0] g_4;
    reg  [30:0] h_4;
    reg  [30:0] gradient_step_4;
    reg  [30:0] curvature_step_4;
    reg  [30:0] gradient_triple_4;
    reg  [30:0] curvature_triple_4;
    reg  [5:0]  winner_4;
    reg         down_4;
    reg         first_4;
    reg         far_4;
    wire        stage4_clk;

    clock_gate u_gate_stage4 (
        .clk(clk_core),
        .enable(load[3]),
        .test_enable(scan_en),
        .gated_clk(stage4_clk)
    );

    always @(posedge stage4_clk) begin
        g_4 <= g_3 + (g_add_3 << 2);
        h_4 <= h_3 + (h_add_3 << 2);
        gradient_step_4 <= gradient_step_3;
        curvature_step_4 <= curvature_step_3;
        gradient_triple_4 <= gradient_triple_3;
        curvature_triple_4 <= curvature_triple_3;
        winner_4 <= winner_3;
        down_4 <= down_3;
        first_4 <= first_3;
        far_4 <= far_3;
    end

    // last two bits
    reg  [30:0] g_add_4;
    reg  [30:0] h_add_4;

    always @(*) begin
        case (third_bits)
            2'd1: g_add_4 = gradient_step_4;
            2'd2: g_add_4 = gradient_step_4 << 1;
            2'd3: g_add_4 = gradient_triple_4;
            default: g_add_4 = 31'd0;
        endcase
        case (third_bits)
            2'd1: h_add_4 = curvature_step_4;
            2'd2: h_add_4 = curvature_step_4 << 1;
            2'd3: h_add_4 = curvature_triple_4;
            default: h_add_4 = 31'd0;
        endcase
    end

    wire [6:0]  shift_first = first_4 ? (down_4 ? 7'd0 - {1'b0, first_quotient} : {1'b0, first_quotient}) : 7'd0;
    wire [12:0] base = {1'b0, winner_4, 6'd0} + {{6{shift_first[6]}}, shift_first};

    reg  [30:0] dividend_5;
    reg  [30:0] divisor_5;
    reg         second_5;
    reg  [12:0] base_5;
    wire        stage5_clk;

    clock_gate u_gate_stage5 (
        .clk(clk_core),
        .enable(load[4]),
        .test_enable(scan_en),
        .gated_clk(stage5_clk)
    );

    always @(posedge stage5_clk) begin
        dividend_5 <= g_4 + g_add_4;
        divisor_5 <= h_4 + h_add_4;
        second_5 <= first_4 && first_quotient != 6'd0 && far_4;
        base_5 <= base;
    end

    // step two
    wire [5:0] second_quotient;

    engine_qdiv #(
        .WIDTH(31),
        .SIGNED(1)
    ) u_qdiv_second (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(load[7:5]),
        .dividend(dividend_5),
        .divisor(divisor_5),
        .first_bits(),
        .second_bits(),
        .third_bits(),
        .quotient(second_quotient)
    );

    wire [14:0] side;

    engine_delay #(
        .WIDTH(15),
        .DEPTH(3)
    ) u_delay_side (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(load[7:5]),
        .data_in({dividend_5[30], second_5 && !divisor_5[30] && divisor_5 != 31'd0, base_5}),
        .data_out(side)
    );

    // disparity with six fraction bits, clamped
    wire        down_8 = side[14];
    wire        second_8 = side[13];
    wire [12:0] base_8 = side[12:0];
    wire [6:0]  shift_second = second_8 ? (down_8 ? 7'd0 - {1'b0, second_quotient} : {1'b0, second_quotient}) : 7'd0;
    wire [13:0] total = {base_8[12], base_8} + {{7{shift_second[6]}}, shift_second};

    assign disparity = total[13] ? 12'd0 : (total[12] ? 12'd4095 : total[11:0]);
endmodule
