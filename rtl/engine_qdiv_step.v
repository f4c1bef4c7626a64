module engine_qdiv_step #(
    parameter WIDTH = 23
) (
    input  wire [WIDTH-1:0] remainder,
    input  wire [WIDTH-1:0] divisor,
    input  wire [WIDTH+1:0] triple,
    output wire [1:0]       bits,
    output wire [WIDTH-1:0] next_remainder
);
    wire [WIDTH+2:0] quadruple = {1'b0, remainder, 2'b00};
    wire [WIDTH+2:0] less_one = quadruple - {3'b000, divisor};
    wire [WIDTH+2:0] less_two = quadruple - {2'b00, divisor, 1'b0};
    wire [WIDTH+2:0] less_three = quadruple - {1'b0, triple};

    wire high = !less_two[WIDTH+2];
    wire low = high ? !less_three[WIDTH+2] : !less_one[WIDTH+2];

    assign bits = {high, low};
    assign next_remainder = high ? (low ? less_three[WIDTH-1:0] : less_two[WIDTH-1:0])
                                 : (low ? less_one[WIDTH-1:0] : quadruple[WIDTH-1:0]);
endmodule
