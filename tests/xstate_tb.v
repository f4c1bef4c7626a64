`timescale 1ns/1ps

module xstate_tb;

parameter real RESET_AT = 3.0;
parameter real RESET_LENGTH = 40.0;
parameter real JUDGE_AFTER = 3.0;
parameter real END_AT = 280.0;
parameter COLUMNS = 8;

reg clk_core = 1'b0;
reg cfg_clk = 1'b0;
reg rst_core_n = 1'bx;
reg rst_cfg_n = 1'bx;
reg pix_valid = 1'b0;
reg pix_row_start = 1'b0;
reg pix_stripe_start = 1'b0;
reg [7:0] pix_left_new = 8'd0;
reg [7:0] pix_right_new = 8'd0;
reg [7:0] pix_left_old = 8'd0;
reg [7:0] pix_right_old = 8'd0;
reg res_ready = 1'b1;
reg reg_req = 1'b0;
reg reg_write = 1'b0;
reg [7:0] reg_addr = 8'd0;
reg [31:0] reg_wdata = 32'd0;
wire pix_ready;
wire res_valid;
wire [23:0] res_data;
wire reg_ack;
wire [31:0] reg_rdata;
wire [34:0] scan_out;

stereo_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .pix_valid(pix_valid),
    .pix_row_start(pix_row_start),
    .pix_stripe_start(pix_stripe_start),
    .pix_left_new(pix_left_new),
    .pix_right_new(pix_right_new),
    .pix_left_old(pix_left_old),
    .pix_right_old(pix_right_old),
    .pix_ready(pix_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(35'd0),
    .scan_out(scan_out)
);

always #0.4715 clk_core = !clk_core;
always #5 cfg_clk = !cfg_clk;

// watch the control outputs from shortly after the reset has acted
reg judging = 1'b0;
integer unknowns = 0;
integer failures = 0;
integer ready_cycles = 0;
integer valid_cycles = 0;
integer seed = 1;
integer transfers = 0;
reg enabled = 1'b0;
integer waited;

task check_outputs;
    begin
        if (judging && (^{pix_ready, res_valid, reg_ack} === 1'bx)) begin
            unknowns = unknowns + 1;
            if (unknowns <= 5)
                $display("FAIL %0.3f ns: pix_ready=%b res_valid=%b reg_ack=%b", $realtime, pix_ready, res_valid, reg_ack);
        end
    end
endtask

always @(pix_ready or res_valid or reg_ack or judging)
    check_outputs;

always @(negedge clk_core) begin
    check_outputs;
    if (judging && pix_ready === 1'b1)
        ready_cycles = ready_cycles + 1;
    if (judging && res_valid === 1'b1)
        valid_cycles = valid_cycles + 1;
end

// both resets together, from an unknown start; +skip_cfg_reset leaves rst_cfg_n high
initial begin
    #(RESET_AT);
    rst_core_n = 1'b0;
    rst_cfg_n = $test$plusargs("skip_cfg_reset") ? 1'b1 : 1'b0;
    #(JUDGE_AFTER);
    judging = 1'b1;
    $display("reset asserted at %0.1f ns, judged from %0.1f ns: pix_ready=%b res_valid=%b reg_ack=%b",
             RESET_AT, $realtime, pix_ready, res_valid, reg_ack);
    #(RESET_LENGTH - JUDGE_AFTER);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
end

// CONTROL.enable once both resets are released, then a few columns
initial begin
    #(RESET_AT + RESET_LENGTH + 10.0);
    @(posedge cfg_clk);
    #1;
    reg_addr = 8'h00;
    reg_wdata = 32'd1;
    reg_write = 1'b1;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
        @(posedge cfg_clk);
        #1;
        waited = waited + 1;
    end
    if (reg_ack !== 1'b1) begin
        $display("FAIL no reg_ack for the CONTROL write");
        failures = failures + 1;
    end
    reg_req = 1'b0;
    enabled = 1'b1;
    $display("CONTROL written at %0.1f ns", $realtime);
end

always @(posedge clk_core) begin
    if (pix_valid && pix_ready === 1'b1)
        transfers = transfers + 1;
    #0.1;
    pix_valid = enabled && transfers < COLUMNS;
    pix_row_start = transfers == 0;
    pix_stripe_start = transfers == 0;
    pix_left_new = $random(seed);
    pix_right_new = $random(seed);
    pix_left_old = $random(seed);
    pix_right_old = $random(seed);
end

initial begin
    #(END_AT);
    $display("%0d columns taken, pix_ready high in %0d cycles, res_valid in %0d, unknown outputs seen %0d times",
             transfers, ready_cycles, valid_cycles, unknowns);
    if (ready_cycles == 0) begin
        $display("FAIL pix_ready never rose");
        failures = failures + 1;
    end
    if (valid_cycles == 0) begin
        $display("FAIL res_valid never rose");
        failures = failures + 1;
    end
    if (unknowns || failures)
        $display("XSTATE FAIL");
    else
        $display("XSTATE PASS");
    $finish;
end

endmodule
