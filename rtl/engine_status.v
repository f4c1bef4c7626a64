module engine_status (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        column_accepted,
    input  wire        framing_error,
    input  wire        result_sent,
    input  wire        result_overrun,
    input  wire [1:0]  clear,
    output reg  [1:0]  sticky,
    output reg  [31:0] column_count,
    output reg  [31:0] result_count,
    output reg  [31:0] overrun_count
);
    // sticky bits, a clear wins over an event in the same cycle
    always @(posedge clk_core) begin
        if (!rst_n) begin
            sticky <= 2'b00;
        end else begin
            if (clear[0])
                sticky[0] <= 1'b0;
            else if (result_overrun)
                sticky[0] <= 1'b1;
            if (clear[1])
                sticky[1] <= 1'b0;
            else if (framing_error)
                sticky[1] <= 1'b1;
        end
    end

    // counters
    wire column_clk;
    wire result_clk;
    wire overrun_clk;

    clock_gate u_gate_column (
        .clk(clk_core),
        .enable(column_accepted | !rst_n),
        .test_enable(scan_en),
        .gated_clk(column_clk)
    );

    clock_gate u_gate_result (
        .clk(clk_core),
        .enable(result_sent | !rst_n),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    clock_gate u_gate_overrun (
        .clk(clk_core),
        .enable(result_overrun | !rst_n),
        .test_enable(scan_en),
        .gated_clk(overrun_clk)
    );

    always @(posedge column_clk) begin
        if (!rst_n)
            column_count <= 32'd0;
        else
            column_count <= column_count + 32'd1;
    end

    always @(posedge result_clk) begin
        if (!rst_n)
            result_count <= 32'd0;
        else
            result_count <= result_count + 32'd1;
    end

    always @(posedge overrun_clk) begin
        if (!rst_n)
            overrun_count <= 32'd0;
        else
            overrun_count <= overrun_count + 32'd1;
    end
endmodule
