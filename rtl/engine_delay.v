module engine_delay #(
    parameter WIDTH = 1,
    parameter DEPTH = 1
) (
    input  wire             clk_core,
    input  wire             scan_en,
    input  wire [DEPTH-1:0] load,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);
    wire [WIDTH*(DEPTH+1)-1:0] chain;

    assign chain[WIDTH-1:0] = data_in;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : stage
            reg  [WIDTH-1:0] value;
            wire             stage_clk;

            clock_gate u_gate (
                .clk(clk_core),
                .enable(load[i]),
                .test_enable(scan_en),
                .gated_clk(stage_clk)
            );

            always @(posedge stage_clk)
                value <= chain[WIDTH*i +: WIDTH];

            assign chain[WIDTH*(i+1) +: WIDTH] = value;
        end
    endgenerate

    assign data_out = chain[WIDTH*DEPTH +: WIDTH];
endmodule
