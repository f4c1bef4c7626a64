module engine_qdiv #(
    parameter WIDTH = 23,
    parameter SIGNED = 0
) (
    input  wire             clk_core,
    input  wire             scan_en,
    input  wire [2:0]       load,
    input  wire [WIDTH-1:0] dividend,
    input  wire [WIDTH-1:0] divisor,
    output wire [1:0]       first_bits,
    output wire [1:0]       second_bits,
    output wire [1:0]       third_bits,
    output wire [5:0]       quotient
);
    // min(32, 32 * dividend / divisor) by restoring steps, two steps a stage.
    // the second step of a stage subtracts from both outcomes of the first
    // in parallel, so each stage costs one subtraction and a select

    // check and step for bit 4
    reg             full;
    reg             bit4;
    reg [WIDTH-1:0] remainder_a;
    reg [WIDTH-1:0] divisor_a;
    reg [WIDTH+1:0] triple_a;
    wire            stage_a_clk;

    wire             at_least;
    wire             step4;
    wire [WIDTH-1:0] remainder;

    generate
        if (SIGNED) begin : magnitude
            // the dividend is two's complement, its magnitude is taken by
            // subtracting from both signs in parallel
            wire [WIDTH+1:0] extended = {{2{dividend[WIDTH-1]}}, dividend};
            wire [WIDTH+1:0] twice = {extended[WIDTH:0], 1'b0};
            wire [WIDTH+1:0] positor = {2'b00, divisor};
            wire [WIDTH+1:0] check_up = extended - positor;
            wire [WIDTH+1:0] check_down = ~extended - positor + 1'b1;
            wire [WIDTH+1:0] double_up = twice - positor;
            wire [WIDTH+1:0] double_down = ~twice - positor + 1'b1;
            wire [WIDTH+1:0] twice_down = ~twice + 1'b1;
            wire             down = dividend[WIDTH-1];

            assign at_least = down ? !check_down[WIDTH+1] : !check_up[WIDTH+1];
            assign step4 = down ? !double_down[WIDTH+1] : !double_up[WIDTH+1];
            assign remainder = step4 ? (down ? double_down[WIDTH-1:0] : double_up[WIDTH-1:0])
                                     : (down ? twice_down[WIDTH-1:0] : twice[WIDTH-1:0]);
        end else begin : plain
            wire [WIDTH:0]   check = {1'b0, dividend} - {1'b0, divisor};
            wire [WIDTH+1:0] double = {1'b0, dividend, 1'b0} - {2'b00, divisor};

            assign at_least = !check[WIDTH];
            assign step4 = !double[WIDTH+1];
            assign remainder = step4 ? double[WIDTH-1:0] : {dividend[WIDTH-2:0], 1'b0};
        end
    endgenerate

    clock_gate u_gate_a (
        .clk(clk_core),
        .enable(load[0]),
        .test_enable(scan_en),
        .gated_clk(stage_a_clk)
    );

    always @(posedge stage_a_clk) begin
        full <= at_least;
        bit4 <= !at_least && step4;
        remainder_a <= remainder;
        divisor_a <= divisor;
        triple_a <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    end

    // bits 3 and 2
    reg             full_b;
    reg             bit4_b;
    reg [1:0]       bits_b;
    reg [WIDTH-1:0] remainder_b;
    reg [WIDTH-1:0] divisor_b;
    reg [WIDTH+1:0] triple_b;
    wire            stage_b_clk;
    wire [1:0]      next_bits_b;
    wire [WIDTH-1:0] next_remainder_b;

    engine_qdiv_step #(
        .WIDTH(WIDTH)
    ) u_step_b (
        .remainder(remainder_a),
        .divisor(divisor_a),
        .triple(triple_a),
        .bits(next_bits_b),
        .next_remainder(next_remainder_b)
    );

    clock_gate u_gate_b (
        .clk(clk_core),
        .enable(load[1]),
        .test_enable(scan_en),
        .gated_clk(stage_b_clk)
    );

    always @(posedge stage_b_clk) begin
        full_b <= full;
        bit4_b <= bit4;
        bits_b <= full ? 2'b00 : next_bits_b;
        remainder_b <= next_remainder_b;
        divisor_b <= divisor_a;
        triple_b <= triple_a;
    end

    // bits 1 and 0
    reg [1:0]  bits_c;
    reg [5:0]  result;
    wire       stage_c_clk;
    wire [1:0] next_bits_c;

    engine_qdiv_step #(
        .WIDTH(WIDTH)
    ) u_step_c (
        .remainder(remainder_b),
        .divisor(divisor_b),
        .triple(triple_b),
        .bits(next_bits_c),
        .next_remainder()
    );

    clock_gate u_gate_c (
        .clk(clk_core),
        .enable(load[2]),
        .test_enable(scan_en),
        .gated_clk(stage_c_clk)
    );

    always @(posedge stage_c_clk) begin
        bits_c <= full_b ? 2'b00 : next_bits_c;
        result <= full_b ? 6'd32 : {1'b0, bit4_b, bits_b, next_bits_c};
    end

    assign first_bits = {full, bit4};
    assign second_bits = bits_b;
    assign third_bits = bits_c;
    assign quotient = result;
endmodule
