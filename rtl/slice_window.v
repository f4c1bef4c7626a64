module slice_window #(
    parameter LANES = 4,
    parameter STAGES = 16
) (
    input clk,
    input reset,
    input scan_en,
    input [STAGES:1] stage_valid,
    input [59:0] side_sums,
    input [151:0] cross_sums,
    output reg [13:0] left_sum,
    output reg [13:0] right_sum,
    output reg [21:0] left_square_sum,
    output reg [21:0] right_square_sum,
    output reg [175:0] cross_sum
);

localparam P = (8 + LANES - 1) / LANES;
localparam SIDE_STAGE = 3;
localparam CROSS_STAGE = 1 + P;

genvar lane;

function [43:0] add_three;
    input [21:0] a;
    input [21:0] b;
    input [21:0] c;
    begin
        add_three[21:0] = a ^ b ^ c;
        add_three[43:22] = ((a & b) | (a & c) | (b & c)) << 1;
    end
endfunction

// seven rows to two in four full-adder levels
function [43:0] compress_seven;
    input [21:0] a;
    input [21:0] b;
    input [21:0] c;
    input [21:0] d;
    input [21:0] e;
    input [21:0] f;
    input [21:0] g;
    reg [43:0] first;
    reg [43:0] second;
    reg [43:0] third;
    begin
        first = add_three(a, b, c);
        second = add_three(d, e, f);
        third = add_three(first[21:0], first[43:22], second[21:0]);
        third = add_three(third[21:0], third[43:22], second[43:22]);
        compress_seven = add_three(third[21:0], third[43:22], g);
    end
endfunction

// last six column sums of the row
reg [359:0] side_history;
reg [911:0] cross_history;
wire side_shift_clock;
wire cross_shift_clock;

clock_gate u_gate_side_history (
    .clk(clk),
    .enable(stage_valid[SIDE_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(side_shift_clock)
);

clock_gate u_gate_cross_history (
    .clk(clk),
    .enable(stage_valid[CROSS_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(cross_shift_clock)
);

always @(posedge side_shift_clock) begin
    side_history <= {side_history[299:0], side_sums};
end

always @(posedge cross_shift_clock) begin
    cross_history <= {cross_history[759:0], cross_sums};
end

// side fields: C_L, C_R 11 bits, C_LL, C_RR 19 bits
wire [43:0] left_rows = compress_seven(
    {11'd0, side_sums[10:0]},
    {11'd0, side_history[10:0]},
    {11'd0, side_history[70:60]},
    {11'd0, side_history[130:120]},
    {11'd0, side_history[190:180]},
    {11'd0, side_history[250:240]},
    {11'd0, side_history[310:300]});
wire [43:0] right_rows = compress_seven(
    {11'd0, side_sums[21:11]},
    {11'd0, side_history[21:11]},
    {11'd0, side_history[81:71]},
    {11'd0, side_history[141:131]},
    {11'd0, side_history[201:191]},
    {11'd0, side_history[261:251]},
    {11'd0, side_history[321:311]});
wire [43:0] left_square_rows = compress_seven(
    {3'd0, side_sums[40:22]},
    {3'd0, side_history[40:22]},
    {3'd0, side_history[100:82]},
    {3'd0, side_history[160:142]},
    {3'd0, side_history[220:202]},
    {3'd0, side_history[280:262]},
    {3'd0, side_history[340:322]});
wire [43:0] right_square_rows = compress_seven(
    {3'd0, side_sums[59:41]},
    {3'd0, side_history[59:41]},
    {3'd0, side_history[119:101]},
    {3'd0, side_history[179:161]},
    {3'd0, side_history[239:221]},
    {3'd0, side_history[299:281]},
    {3'd0, side_history[359:341]});

reg [27:0] left_partial;
reg [27:0] right_partial;
reg [43:0] left_square_partial;
reg [43:0] right_square_partial;
wire side_partial_clock;
wire side_sum_clock;

clock_gate u_gate_side_partial (
    .clk(clk),
    .enable(stage_valid[SIDE_STAGE + 1] | reset),
    .test_enable(scan_en),
    .gated_clk(side_partial_clock)
);

always @(posedge side_partial_clock) begin
    left_partial <= {left_rows[35:22], left_rows[13:0]};
    right_partial <= {right_rows[35:22], right_rows[13:0]};
    left_square_partial <= left_square_rows;
    right_square_partial <= right_square_rows;
end

clock_gate u_gate_side_sum (
    .clk(clk),
    .enable(stage_valid[SIDE_STAGE + 2] | reset),
    .test_enable(scan_en),
    .gated_clk(side_sum_clock)
);

always @(posedge side_sum_clock) begin
    left_sum <= left_partial[27:14] + left_partial[13:0];
    right_sum <= right_partial[27:14] + right_partial[13:0];
    left_square_sum <= left_square_partial[43:22] + left_square_partial[21:0];
    right_square_sum <= right_square_partial[43:22] + right_square_partial[21:0];
end

// cross fields, 19 bits each
reg [351:0] cross_partial;
wire cross_partial_clock;
wire cross_sum_clock;

clock_gate u_gate_cross_partial (
    .clk(clk),
    .enable(stage_valid[CROSS_STAGE + 1] | reset),
    .test_enable(scan_en),
    .gated_clk(cross_partial_clock)
);

clock_gate u_gate_cross_sum (
    .clk(clk),
    .enable(stage_valid[CROSS_STAGE + 2] | reset),
    .test_enable(scan_en),
    .gated_clk(cross_sum_clock)
);

generate
for (lane = 0; lane < 8; lane = lane + 1) begin : lane_window
    wire [43:0] rows = compress_seven(
        {3'd0, cross_sums[19 * lane +: 19]},
        {3'd0, cross_history[19 * lane +: 19]},
        {3'd0, cross_history[152 + 19 * lane +: 19]},
        {3'd0, cross_history[304 + 19 * lane +: 19]},
        {3'd0, cross_history[456 + 19 * lane +: 19]},
        {3'd0, cross_history[608 + 19 * lane +: 19]},
        {3'd0, cross_history[760 + 19 * lane +: 19]});

    always @(posedge cross_partial_clock) begin
        cross_partial[44 * lane +: 44] <= rows;
    end

    always @(posedge cross_sum_clock) begin
        cross_sum[22 * lane +: 22] <= cross_partial[44 * lane + 22 +: 22] + cross_partial[44 * lane +: 22];
    end
end
endgenerate

endmodule
