`timescale 1ns/1ps

module scan_shift_tb;

parameter CHAINS = 4;
parameter CYCLES = 1500;
parameter SEED = 1;

reg clk_core = 1'b0;
reg cfg_clk = 1'b0;
reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
wire [CHAINS-1:0] scan_out;
integer seed = SEED;
integer cycle;

`ifdef ENGINE
stereo_engine dut (
    .clk_core(clk_core),
    .cfg_clk(cfg_clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
`else
stereo_slice dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
);
`endif

// shift clocks at 10 ns, cfg_clk a quarter period behind clk_core
always #5 clk_core = !clk_core;

initial begin
    #2.5;
    forever #5 cfg_clk = !cfg_clk;
end

// sample every scan_out, then apply the next bit, once a period between the edges
initial begin
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        $display("O %b", scan_out);
        scan_in = {$random(seed), $random(seed)};
        $display("I %b", scan_in);
        #10;
    end
    $display("DONE");
    $finish;
end

endmodule
