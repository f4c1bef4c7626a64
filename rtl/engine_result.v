module engine_result #(
    parameter LATENCY = 32
) (
    input  wire               clk_core,
    input  wire               rst_n,
    input  wire               gate_rst_n,
    input  wire               scan_en,
    input  wire               column_valid,
    input  wire               column_kept,
    input  wire               column_complete,
    input  wire [11:0]        disparity,
    input  wire [7:0]         confidence,
    input  wire               low_texture,
    input  wire               low_confidence,
    input  wire               res_ready,
    output wire               res_valid,
    output reg  [23:0]        res_data,
    output wire [LATENCY-1:0] busy,
    output wire               result_sent,
    output wire               result_overrun
);
    // column flags from the framing stage (cycle 2) to the east pins
    reg [LATENCY-1:3] line_valid;
    reg [LATENCY-1:3] line_kept;
    reg [LATENCY-1:3] line_complete;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            line_valid <= {(LATENCY-3){1'b0}};
            line_kept <= {(LATENCY-3){1'b0}};
            line_complete <= {(LATENCY-3){1'b0}};
        end else begin
            line_valid <= {line_valid[LATENCY-2:3], column_valid};
            line_kept <= {line_kept[LATENCY-2:3], column_kept};
            line_complete <= {line_complete[LATENCY-2:3], column_complete};
        end
    end

    assign busy = {line_kept & line_complete, column_kept & column_complete, 2'b00};

    // result format
    wire        discarded = !line_kept[LATENCY-1];
    wire        complete = line_complete[LATENCY-1];
    wire [23:0] result = discarded ? 24'h900000 :
                         !complete ? 24'h100000 :
                         {1'b0, low_confidence, low_texture, 1'b0, confidence, disparity};

    // east pin registers
    reg  valid;
    wire data_clk;

    always @(posedge clk_core) begin
        if (!rst_n)
            valid <= 1'b0;
        else
            valid <= line_valid[LATENCY-1];
    end

    assign res_valid = valid & gate_rst_n;

    clock_gate u_gate_data (
        .clk(clk_core),
        .enable(line_valid[LATENCY-1] | !rst_n),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        if (!rst_n)
            res_data <= 24'd0;
        else
            res_data <= result;
    end

    // sent and overrun, one cycle after the result
    reg sent;
    reg ready_pin;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            sent <= 1'b0;
            ready_pin <= 1'b0;
        end else begin
            sent <= valid;
            ready_pin <= res_ready;
        end
    end

    assign result_sent = sent;
    assign result_overrun = sent & !ready_pin;
endmodule
