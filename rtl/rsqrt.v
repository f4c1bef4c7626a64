module rsqrt (
    input clk_core,
    input [27:0] value,
    output reg [15:0] mantissa,
    output reg [3:0] exponent
);

localparam LATENCY = 4; // value in cycle t gives mantissa and exponent in cycle t + 4

// normalize to 2^26 <= m < 2^28 in steps of two bits
wire shift_16 = value[27:12] == 16'd0;
wire [27:0] value_16 = shift_16 ? {value[11:0], 16'd0} : value;
wire shift_8 = value_16[27:20] == 8'd0;
wire [27:0] value_8 = shift_8 ? {value_16[19:0], 8'd0} : value_16;
wire shift_4 = value_8[27:24] == 4'd0;
wire [27:0] value_4 = shift_4 ? {value_8[23:0], 4'd0} : value_8;
wire shift_2 = value_4[27:26] == 2'd0;
wire [27:0] value_2 = shift_2 ? {value_4[25:0], 2'd0} : value_4;
wire nonzero = value_2[27] | value_2[26];

reg [17:0] normal;
reg [3:0] normal_exponent;

always @(posedge clk_core) begin
    normal <= value_2[27:10];
    normal_exponent <= {shift_16, shift_8, shift_4, shift_2} & {4{nonzero}};
end

// table, zero below index 64 so that a zero value gives a zero mantissa
wire [15:0] table_base;
wire [7:0] table_slope;

rsqrt_table u_table (
    .index(normal[17:10]),
    .base(table_base),
    .slope(table_slope)
);

reg [15:0] base;
reg [7:0] slope;
reg [9:0] fraction;
reg [3:0] base_exponent;

always @(posedge clk_core) begin
    base <= table_base;
    slope <= table_slope;
    fraction <= normal[9:0];
    base_exponent <= normal_exponent;
end

// linear step in two halves of the fraction
reg [15:0] step_base;
reg [12:0] drop_high;
reg [12:0] drop_low;
reg [3:0] step_exponent;

always @(posedge clk_core) begin
    step_base <= base;
    drop_high <= slope * fraction[9:5];
    drop_low <= slope * fraction[4:0];
    step_exponent <= base_exponent;
end

// the added 1023 turns the floor of the drop into the floor of the difference
wire [25:0] stepped = {step_base, 10'd1023} - {8'd0, drop_high, 5'd0} - {13'd0, drop_low};

always @(posedge clk_core) begin
    mantissa <= stepped[25:10];
    exponent <= step_exponent;
end

endmodule
