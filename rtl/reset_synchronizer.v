module reset_synchronizer (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);
    wire stage0_n;
    wire stage1_n;

    // the first stage presets and the second clears, so the inverting QN
    // outputs chain without an inverter and the output rises on the second edge
    DFFASRHQNx1_ASAP7_75t_L u_stage0 (
        .CLK(clk),
        .D(1'b1),
        .RESETN(rst_in_n),
        .SETN(1'b1),
        .QN(stage0_n)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK(clk),
        .D(stage0_n),
        .RESETN(1'b1),
        .SETN(rst_in_n),
        .QN(stage1_n)
    );

    // resets come straight from the pin in test
    assign rst_out_n = test_mode ? rst_in_n : stage1_n;
endmodule
