module synchronizer (
    input  wire clk,
    input  wire data_in,
    output wire data_out
);
    reg stage0;
    reg stage1;

    always @(posedge clk) begin
        stage0 <= data_in;
        stage1 <= stage0;
    end

    assign data_out = stage1;
endmodule
