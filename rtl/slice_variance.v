module slice_variance #(
    parameter STAGES = 16,
    parameter SUM_STAGE = 5
) (
    input clk,
    input reset,
    input scan_en,
    input [STAGES:1] stage_valid,
    input [13:0] right_sum,
    input [21:0] right_square_sum,
    output [15:0] mantissa,
    output [3:0] exponent
);

// v_R = 49 * S_RR - S_R * S_R, never negative, with S_R split in halves of seven bits
reg [27:0] scaled_square_sum;
reg [13:0] square_high;
reg [14:0] square_cross;
reg [13:0] square_low;
reg [27:0] variance;
wire product_clock;
wire variance_clock;

clock_gate u_gate_product (
    .clk(clk),
    .enable(stage_valid[SUM_STAGE + 1] | reset),
    .test_enable(scan_en),
    .gated_clk(product_clock)
);

always @(posedge product_clock) begin
    scaled_square_sum <= {1'd0, right_square_sum, 5'd0} + {2'd0, right_square_sum, 4'd0} + {6'd0, right_square_sum};
    square_high <= right_sum[13:7] * right_sum[13:7];
    square_cross <= right_sum[13:7] * right_sum[6:0];
    square_low <= right_sum[6:0] * right_sum[6:0];
end

clock_gate u_gate_variance (
    .clk(clk),
    .enable(stage_valid[SUM_STAGE + 2] | reset),
    .test_enable(scan_en),
    .gated_clk(variance_clock)
);

always @(posedge variance_clock) begin
    variance <= scaled_square_sum - {square_high, 14'd0} - {5'd0, square_cross, 8'd0} - {14'd0, square_low};
end

rsqrt u_rsqrt (
    .clk_core(clk),
    .value(variance),
    .mantissa(mantissa),
    .exponent(exponent)
);

endmodule
