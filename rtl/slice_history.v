module slice_history (
    input clk,
    input reset,
    input scan_en,
    input column_valid,
    input row_start,
    input last_column,
    input right_valid,
    input [7:0] right_new,
    input [7:0] right_old,
    output [63:0] shifted_new,
    output [63:0] shifted_old,
    output reg [63:0] entry_new,
    output reg [63:0] entry_old,
    output reg [7:0] entry_valid,
    output reg hop_valid,
    output reg [7:0] hop_new,
    output reg [7:0] hop_old
);

// entry 0 takes the incoming column, a row start empties the rest
wire keep = !row_start;
wire [7:0] incoming_new = right_new & {8{right_valid}};
wire [7:0] incoming_old = right_old & {8{right_valid}};
wire [7:0] shifted_valid = {entry_valid[6:0] & {7{keep}}, right_valid};

assign shifted_new = {entry_new[55:0] & {56{keep}}, incoming_new};
assign shifted_old = {entry_old[55:0] & {56{keep}}, incoming_old};

wire history_clock;

clock_gate u_gate_history (
    .clk(clk),
    .enable(column_valid | reset),
    .test_enable(scan_en),
    .gated_clk(history_clock)
);

always @(posedge history_clock) begin
    if (reset) begin
        entry_valid <= 8'd0;
        hop_valid <= 1'b0;
    end else begin
        entry_valid <= shifted_valid;
        hop_valid <= shifted_valid[7] & !last_column;
    end
end

always @(posedge history_clock) begin
    entry_new <= shifted_new;
    entry_old <= shifted_old;
    hop_new <= shifted_new[63:56];
    hop_old <= shifted_old[63:56];
end

endmodule
