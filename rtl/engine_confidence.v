module engine_confidence #(
    parameter LSUM_CYCLE = 9,
    parameter MERGE_CYCLE = 23,
    parameter LATENCY = 32
) (
    input  wire               clk_core,
    input  wire               scan_en,
    input  wire [LATENCY-1:0] busy,
    input  wire [13:0]        lsum_left,
    input  wire [21:0]        lsum_left_square,
    input  wire [11:0]        texture,
    input  wire [7:0]         confidence_threshold,
    input  wire [20:0]        score,
    output wire [7:0]         confidence,
    output wire               low_texture,
    output wire               low_confidence
);
    localparam RSQRT_LATENCY = 4;
    localparam RSQRT_IN = LSUM_CYCLE + 3;
    localparam RSQRT_OUT = RSQRT_IN + RSQRT_LATENCY;
    localparam HOLD = MERGE_CYCLE - RSQRT_OUT - 1;
    localparam SCALE_CYCLE = MERGE_CYCLE + 5;
    localparam TAIL = LATENCY - 1 - SCALE_CYCLE;

    // left sums from the first slice
    reg  [13:0] sum_left;
    reg  [21:0] sum_square;
    wire        sum_clk;

    clock_gate u_gate_sum (
        .clk(clk_core),
        .enable(busy[LSUM_CYCLE]),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_left <= lsum_left;
        sum_square <= lsum_left_square;
    end

    // left variance, the square in two halves
    reg  [20:0] square_low;
    reg  [20:0] square_high;
    reg  [27:0] scaled;
    wire        product_clk;

    clock_gate u_gate_product (
        .clk(clk_core),
        .enable(busy[LSUM_CYCLE+1]),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        square_low <= sum_left * sum_left[6:0];
        square_high <= sum_left * sum_left[13:7];
        scaled <= {sum_square, 5'd0} + {1'b0, sum_square, 4'd0} + {5'd0, sum_square};
    end

    reg  [27:0] variance;
    wire        variance_clk;

    clock_gate u_gate_variance (
        .clk(clk_core),
        .enable(busy[LSUM_CYCLE+2]),
        .test_enable(scan_en),
        .gated_clk(variance_clk)
    );

    always @(posedge variance_clk)
        variance <= scaled - {7'd0, square_low} - {square_high, 7'd0};

    // reciprocal square root, with the texture flag kept beside it
    wire [15:0] mantissa;
    wire [3:0]  exponent;

    rsqrt u_rsqrt (
        .clk_core(clk_core),
        .value(variance),
        .mantissa(mantissa),
        .exponent(exponent)
    );

    reg  [RSQRT_LATENCY-1:0] texture_line;

    always @(posedge clk_core)
        texture_line <= {texture_line[RSQRT_LATENCY-2:0], variance < {8'd0, texture, 8'd0}};

    reg  [20:0] inverse;
    wire        inverse_clk;
    wire [20:0] inverse_held;

    clock_gate u_gate_inverse (
        .clk(clk_core),
        .enable(busy[RSQRT_OUT]),
        .test_enable(scan_en),
        .gated_clk(inverse_clk)
    );

    always @(posedge inverse_clk)
        inverse <= {texture_line[RSQRT_LATENCY-1], exponent, mantissa};

    engine_delay #(
        .WIDTH(21),
        .DEPTH(HOLD)
    ) u_delay_inverse (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(busy[MERGE_CYCLE-1:RSQRT_OUT+1]),
        .data_in(inverse),
        .data_out(inverse_held)
    );

    // winner score times the inverse, in four partial products
    reg  [19:0] positive;
    reg  [20:0] inverse_1;
    wire        positive_clk;

    clock_gate u_gate_positive (
        .clk(clk_core),
        .enable(busy[MERGE_CYCLE]),
        .test_enable(scan_en),
        .gated_clk(positive_clk)
    );

    always @(posedge positive_clk) begin
        positive <= (!score[20] && score != 21'd0) ? score[19:0] : 20'd0;
        inverse_1 <= inverse_held;
    end

    reg  [17:0] part_00;
    reg  [17:0] part_01;
    reg  [17:0] part_10;
    reg  [17:0] part_11;
    reg  [3:0]  exponent_2;
    reg         texture_2;
    wire        part_clk;

    clock_gate u_gate_part (
        .clk(clk_core),
        .enable(busy[MERGE_CYCLE+1]),
        .test_enable(scan_en),
        .gated_clk(part_clk)
    );

    always @(posedge part_clk) begin
        part_00 <= positive[9:0] * inverse_1[7:0];
        part_01 <= positive[9:0] * inverse_1[15:8];
        part_10 <= positive[19:10] * inverse_1[7:0];
        part_11 <= positive[19:10] * inverse_1[15:8];
        exponent_2 <= inverse_1[19:16];
        texture_2 <= inverse_1[20];
    end

    reg  [35:0] product;
    reg  [3:0]  exponent_3;
    reg         texture_3;
    wire        sum_product_clk;

    clock_gate u_gate_sum_product (
        .clk(clk_core),
        .enable(busy[MERGE_CYCLE+2]),
        .test_enable(scan_en),
        .gated_clk(sum_product_clk)
    );

    always @(posedge sum_product_clk) begin
        product <= {18'd0, part_00} + {10'd0, part_01, 8'd0} + {8'd0, part_10, 10'd0} + {part_11, 18'd0};
        exponent_3 <= exponent_2;
        texture_3 <= texture_2;
    end

    // scale to 1/256 and clamp
    wire [4:0]  shift = 5'd26 - {1'b0, exponent_3};
    wire [35:0] shifted = product >> shift;

    reg  [7:0]  level_4;
    reg         texture_4;
    wire        level_clk;

    clock_gate u_gate_level (
        .clk(clk_core),
        .enable(busy[MERGE_CYCLE+3]),
        .test_enable(scan_en),
        .gated_clk(level_clk)
    );

    always @(posedge level_clk) begin
        level_4 <= shifted[35:8] != 28'd0 ? 8'd255 : shifted[7:0];
        texture_4 <= texture_3;
    end

    reg  [9:0]  flags_5;
    wire        flags_clk;
    wire [9:0]  flags_out;

    clock_gate u_gate_flags (
        .clk(clk_core),
        .enable(busy[MERGE_CYCLE+4]),
        .test_enable(scan_en),
        .gated_clk(flags_clk)
    );

    always @(posedge flags_clk)
        flags_5 <= {level_4 < confidence_threshold, texture_4, level_4};

    engine_delay #(
        .WIDTH(10),
        .DEPTH(TAIL)
    ) u_delay_flags (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(busy[LATENCY-2:SCALE_CYCLE]),
        .data_in(flags_5),
        .data_out(flags_out)
    );

    assign low_confidence = flags_out[9];
    assign low_texture = flags_out[8];
    assign confidence = flags_out[7:0];
endmodule
