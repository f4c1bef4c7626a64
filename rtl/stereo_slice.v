`include "stereo_defines.vh"

module stereo_slice #(
    parameter LANES = `STEREO_LANES
) (
    input clk_core,
    input rst_n,
    input bc_valid,
    input [8:0] bc_column,
    input bc_row_start,
    input bc_first_row,
    input [7:0] bc_left_new,
    input [7:0] bc_left_old,
    input hop_in_valid,
    input [7:0] hop_in_right_new,
    input [7:0] hop_in_right_old,
    output hop_out_valid,
    output [7:0] hop_out_right_new,
    output [7:0] hop_out_right_old,
    output win_valid,
    output win_found,
    output [2:0] win_index,
    output [167:0] win_score,
    output [7:0] win_score_valid,
    output lsum_valid,
    output [13:0] lsum_left,
    output [21:0] lsum_left_square,
    input [3:0] scan_in,
    output [3:0] scan_out,
    input scan_en,
    input test_mode
);

// stage t is the cycle t after bc_valid at the port
localparam P = (8 + LANES - 1) / LANES;
localparam SIDE_SUM_STAGE = 5;
localparam LSUM_STAGE = SIDE_SUM_STAGE + 1;
localparam RSQRT_LATENCY = 4; // rsqrt: value in cycle t, mantissa and exponent in cycle t + 4
localparam RSQRT_STAGE = SIDE_SUM_STAGE + 3 + RSQRT_LATENCY;
localparam WIN_STAGE = 12 + 2 * P;

// chains are stitched by the flow
assign scan_out = 4'd0;

// port registers
reg reset;
reg [WIN_STAGE:1] stage_valid;
reg [8:0] column;
reg row_start;
reg first_row;
reg [7:0] left_new;
reg [7:0] left_old;
reg right_valid;
reg first_valid;
reg first_keep;
reg [7:0] right_new;
reg [7:0] right_old;

always @(posedge clk_core) begin
    reset <= !rst_n;
end

always @(posedge clk_core) begin
    if (reset)
        stage_valid <= {WIN_STAGE{1'b0}};
    else
        stage_valid <= {stage_valid[WIN_STAGE - 1:1], bc_valid};
end

always @(posedge clk_core) begin
    column <= bc_column;
    row_start <= bc_row_start;
    first_row <= bc_first_row;
    left_new <= bc_left_new;
    left_old <= bc_left_old;
    right_valid <= hop_in_valid;
    right_new <= hop_in_right_new;
    right_old <= hop_in_right_old;
    first_valid <= bc_valid & hop_in_valid;
    first_keep <= bc_valid & !bc_row_start;
end

// right stream
wire [63:0] shifted_new;
wire [63:0] shifted_old;
wire [63:0] entry_new;
wire [63:0] entry_old;
wire [7:0] entry_valid;

slice_history u_history (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .column_valid(stage_valid[1]),
    .row_start(row_start),
    .last_column(column == 9'd511),
    .right_valid(right_valid),
    .right_new(right_new),
    .right_old(right_old),
    .shifted_new(shifted_new),
    .shifted_old(shifted_old),
    .entry_new(entry_new),
    .entry_old(entry_old),
    .entry_valid(entry_valid),
    .hop_valid(hop_out_valid),
    .hop_new(hop_out_right_new),
    .hop_old(hop_out_right_old)
);

// column sums
wire [59:0] side_sums;
wire [151:0] cross_sums;

slice_colsum #(
    .LANES(LANES),
    .STAGES(WIN_STAGE)
) u_colsum (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .column(column),
    .first_row(first_row),
    .first_valid(first_valid),
    .first_keep(first_keep),
    .left_new(left_new),
    .left_old(left_old),
    .shifted_new(shifted_new),
    .shifted_old(shifted_old),
    .entry_new(entry_new),
    .entry_old(entry_old),
    .side_sums(side_sums),
    .cross_sums(cross_sums)
);

// window sums
wire [13:0] right_sum;
wire [21:0] right_square_sum;
wire [175:0] cross_sum;

slice_window #(
    .LANES(LANES),
    .STAGES(WIN_STAGE)
) u_window (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .side_sums(side_sums),
    .cross_sums(cross_sums),
    .left_sum(lsum_left),
    .right_sum(right_sum),
    .left_square_sum(lsum_left_square),
    .right_square_sum(right_square_sum),
    .cross_sum(cross_sum)
);

assign lsum_valid = stage_valid[LSUM_STAGE];

// right variance and its reciprocal square root
wire [15:0] mantissa;
wire [3:0] exponent;

slice_variance #(
    .STAGES(WIN_STAGE),
    .SUM_STAGE(SIDE_SUM_STAGE)
) u_variance (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .right_sum(right_sum),
    .right_square_sum(right_square_sum),
    .mantissa(mantissa),
    .exponent(exponent)
);

// numerators and scores
wire [167:0] scores;
wire [7:0] score_valid;

slice_lanes #(
    .LANES(LANES),
    .STAGES(WIN_STAGE),
    .RSQRT_STAGE(RSQRT_STAGE)
) u_lanes (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .row_start(row_start),
    .window_valid(&entry_valid[6:0]),
    .left_sum(lsum_left),
    .right_sum(right_sum),
    .cross_sum(cross_sum),
    .mantissa(mantissa),
    .exponent(exponent),
    .scores(scores),
    .score_valid(score_valid)
);

// best of eight
slice_best #(
    .STAGES(WIN_STAGE)
) u_best (
    .clk(clk_core),
    .reset(reset),
    .scan_en(scan_en),
    .stage_valid(stage_valid),
    .scores(scores),
    .score_valid(score_valid),
    .win_found(win_found),
    .win_index(win_index),
    .win_score(win_score),
    .win_score_valid(win_score_valid)
);

assign win_valid = stage_valid[WIN_STAGE];

endmodule
