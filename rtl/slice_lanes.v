module slice_lanes #(
    parameter LANES = 4,
    parameter STAGES = 16,
    parameter RSQRT_STAGE = 12
) (
    input clk,
    input reset,
    input scan_en,
    input [STAGES:1] stage_valid,
    input row_start,
    input window_valid,
    input [13:0] left_sum,
    input [13:0] right_sum,
    input [175:0] cross_sum,
    input [15:0] mantissa,
    input [3:0] exponent,
    output [167:0] scores,
    output [7:0] score_valid
);

// Lanes are taken in reverse order of lane groups, so the group holding lane
// 0 comes last and meets the rsqrt output of its own column, while the other
// groups start a cycle or more earlier on the delay line.
localparam P = (8 + LANES - 1) / LANES;
localparam SCORE_STAGE = STAGES - 2;
localparam NORM_STAGE = SCORE_STAGE - P - 1;
localparam NUMERATOR_STAGE = NORM_STAGE - 3;
localparam HOLD_STAGE = NUMERATOR_STAGE - 1;
localparam LAST_STAGE = NORM_STAGE + P - 1;
localparam SLOTS = LANES * P;

genvar slot;
genvar group;


genvar lane;
integer g;

// row start and window valid, one entry a stage
reg [LAST_STAGE:2] row_start_pipe;
reg [RSQRT_STAGE:3] window_valid_pipe;

always @(posedge clk) begin
    row_start_pipe <= {row_start_pipe[LAST_STAGE - 1:2], row_start};
    window_valid_pipe <= {window_valid_pipe[RSQRT_STAGE - 1:3], window_valid};
end

// S_L, S_LR and the right sums of the last eight columns
reg [13:0] left_sum_held;
reg [175:0] cross_sum_held;
reg [111:0] right_sum_line;
wire hold_clock;

clock_gate u_gate_hold (
    .clk(clk),
    .enable(stage_valid[HOLD_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(hold_clock)
);

always @(posedge hold_clock) begin
    left_sum_held <= left_sum;
    cross_sum_held <= cross_sum;
    right_sum_line <= {right_sum_line[97:0], right_sum};
end

// rsqrt of the right variance of the last eight columns
reg [127:0] mantissa_line;
reg [31:0] exponent_line;
reg [7:0] valid_line;
wire line_clock;

clock_gate u_gate_line (
    .clk(clk),
    .enable(stage_valid[RSQRT_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(line_clock)
);

always @(posedge line_clock) begin
    mantissa_line <= {mantissa_line[111:0], mantissa};
    exponent_line <= {exponent_line[27:0], exponent};
end

// a row start drops windows of the previous row
always @(posedge line_clock) begin
    if (reset)
        valid_line <= 8'd0;
    else
        valid_line <= {valid_line[6:0] & {7{!row_start_pipe[RSQRT_STAGE]}}, window_valid_pipe[RSQRT_STAGE]};
end

wire [22 * SLOTS + 175:0] padded_cross = {{(22 * SLOTS){1'b0}}, cross_sum_held};
wire [14 * SLOTS + 111:0] padded_right = {{(14 * SLOTS){1'b0}}, right_sum_line};

// stage enables of the shared lanes
reg [P - 1:0] operand_phase;
reg [P - 1:0] numerator_phase;
reg [P - 1:0] norm_phase;

always @* begin
    for (g = 0; g < P; g = g + 1) begin
        operand_phase[g] = stage_valid[NUMERATOR_STAGE + g];
        numerator_phase[g] = stage_valid[NUMERATOR_STAGE + 1 + g] | stage_valid[NUMERATOR_STAGE + 2 + g];
        norm_phase[g] = stage_valid[NORM_STAGE + g] | stage_valid[NORM_STAGE + 1 + g];
    end
end

wire operand_clock;
wire numerator_clock;
wire norm_clock;
wire left_clock;
reg [13:0] left_operand;

clock_gate u_gate_operand (
    .clk(clk),
    .enable((|operand_phase) | reset),
    .test_enable(scan_en),
    .gated_clk(operand_clock)
);

// S_L is shared by every group of the column
clock_gate u_gate_left (
    .clk(clk),
    .enable(stage_valid[NUMERATOR_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(left_clock)
);

always @(posedge left_clock) begin
    left_operand <= left_sum_held;
end

clock_gate u_gate_numerator (
    .clk(clk),
    .enable((|numerator_phase) | reset),
    .test_enable(scan_en),
    .gated_clk(numerator_clock)
);

clock_gate u_gate_norm (
    .clk(clk),
    .enable((|norm_phase) | reset),
    .test_enable(scan_en),
    .gated_clk(norm_clock)
);

wire [21 * LANES - 1:0] slot_score;
wire [LANES - 1:0] slot_valid;

generate
for (slot = 0; slot < LANES; slot = slot + 1) begin : lane_slot
    wire [22 * P - 1:0] cross_options;
    wire [14 * P - 1:0] right_options;
    wire [16 * P - 1:0] mantissa_options;
    wire [4 * P - 1:0] exponent_options;
    wire [P - 1:0] valid_options;

    for (group = 0; group < P; group = group + 1) begin : option
        localparam LANE = (P - 1 - group) * LANES + slot;
        localparam STAGE = NORM_STAGE + group;

        assign cross_options[22 * group +: 22] = padded_cross[22 * LANE +: 22];
        assign right_options[14 * group +: 14] = padded_right[14 * LANE +: 14];

        if (LANE > 7) begin : absent
            assign mantissa_options[16 * group +: 16] = 16'd0;
            assign exponent_options[4 * group +: 4] = 4'd0;
            assign valid_options[group] = 1'b0;
        end else if (LANE == 0 && STAGE == RSQRT_STAGE) begin : newest
            assign mantissa_options[16 * group +: 16] = mantissa;
            assign exponent_options[4 * group +: 4] = exponent;
            assign valid_options[group] = window_valid_pipe[RSQRT_STAGE];
        end else if (STAGE <= RSQRT_STAGE) begin : before_shift
            assign mantissa_options[16 * group +: 16] = mantissa_line[16 * (LANE - 1) +: 16];
            assign exponent_options[4 * group +: 4] = exponent_line[4 * (LANE - 1) +: 4];
            assign valid_options[group] = valid_line[LANE - 1] & !row_start_pipe[STAGE];
        end else begin : after_shift
            assign mantissa_options[16 * group +: 16] = mantissa_line[16 * LANE +: 16];
            assign exponent_options[4 * group +: 4] = exponent_line[4 * LANE +: 4];
            assign valid_options[group] = valid_line[LANE];
        end
    end

    integer operand_group;
    integer norm_group;
    reg [21:0] cross_choice;
    reg [13:0] right_choice;

    always @* begin
        cross_choice = cross_options[22 * (P - 1) +: 22];
        right_choice = right_options[14 * (P - 1) +: 14];
        for (operand_group = P - 2; operand_group >= 0; operand_group = operand_group - 1) begin
            if (operand_phase[operand_group]) begin
                cross_choice = cross_options[22 * operand_group +: 22];
                right_choice = right_options[14 * operand_group +: 14];
            end
        end
    end

    // n = 49 * S_LR - S_L * S_R, with S_R split in parts of five bits
    reg [21:0] cross_operand;
    reg [13:0] right_operand;
    reg [27:0] scaled_cross;
    reg [18:0] mean_high;
    reg [18:0] mean_middle;
    reg [18:0] mean_low;
    reg signed [28:0] numerator;

    always @(posedge operand_clock) begin
        cross_operand <= cross_choice;
        right_operand <= right_choice;
    end

    always @(posedge numerator_clock) begin
        scaled_cross <= {1'd0, cross_operand, 5'd0} + {2'd0, cross_operand, 4'd0} + {6'd0, cross_operand};
        mean_high <= left_operand * right_operand[13:10];
        mean_middle <= left_operand * right_operand[9:5];
        mean_low <= left_operand * right_operand[4:0];
        numerator <= {1'd0, scaled_cross} - {mean_high, 10'd0} - {5'd0, mean_middle, 5'd0} - {10'd0, mean_low};
    end

    reg [15:0] mantissa_choice;
    reg [3:0] exponent_choice;
    reg valid_choice;

    always @* begin
        mantissa_choice = mantissa_options[16 * (P - 1) +: 16];
        exponent_choice = exponent_options[4 * (P - 1) +: 4];
        valid_choice = valid_options[P - 1];
        for (norm_group = P - 2; norm_group >= 0; norm_group = norm_group - 1) begin
            if (stage_valid[NORM_STAGE + norm_group]) begin
                mantissa_choice = mantissa_options[16 * norm_group +: 16];
                exponent_choice = exponent_options[4 * norm_group +: 4];
                valid_choice = valid_options[norm_group];
            end
        end
    end

    // n * y as radix-4 Booth rows of y, reduced to two rows in this stage
    wire [44:0] booth_sum;
    wire [44:0] booth_carry;

    slice_booth u_booth (
        .multiplicand(numerator),
        .multiplier(mantissa_choice),
        .sum(booth_sum),
        .carry(booth_carry)
    );

    reg [44:0] partial_sum;
    reg [44:0] partial_carry;
    reg signed [36:0] product;
    reg [3:0] partial_exponent;
    reg [3:0] product_exponent;
    reg partial_valid;
    reg product_valid;
    wire [44:0] full_product = partial_sum + partial_carry;

    always @(posedge norm_clock) begin
        partial_sum <= booth_sum;
        partial_carry <= booth_carry;
        partial_exponent <= exponent_choice;
        partial_valid <= valid_choice;
        product <= full_product[44:8];
        product_exponent <= partial_exponent;
        product_valid <= partial_valid;
    end

    // s = (n * y) >>> (22 - e), taken from (n * y) >>> 8
    wire signed [36:0] shifted = product >>> (4'd14 - product_exponent);

    assign slot_score[21 * slot +: 21] = shifted[20:0];
    assign slot_valid[slot] = product_valid;
end
endgenerate

wire [P - 1:0] score_clock;

generate
for (group = 0; group < P; group = group + 1) begin : score_gate
    clock_gate u_gate_score (
        .clk(clk),
        .enable(stage_valid[NORM_STAGE + 2 + group] | reset),
        .test_enable(scan_en),
        .gated_clk(score_clock[group])
    );
end

for (lane = 0; lane < 8; lane = lane + 1) begin : lane_score
    reg [20:0] score;
    reg valid;

    always @(posedge score_clock[P - 1 - lane / LANES]) begin
        score <= slot_score[21 * (lane % LANES) +: 21];
        valid <= slot_valid[lane % LANES] & !reset;
    end

    assign scores[21 * lane +: 21] = score;
    assign score_valid[lane] = valid;
end
endgenerate

endmodule
