module slice_best #(
    parameter STAGES = 16
) (
    input clk,
    input reset,
    input scan_en,
    input [STAGES:1] stage_valid,
    input [167:0] scores,
    input [7:0] score_valid,
    output reg win_found,
    output reg [2:0] win_index,
    output reg [167:0] win_score,
    output reg [7:0] win_score_valid
);

genvar i;
genvar j;

// every pair at once: at_least[i][j] is s[i] >= s[j] for i < j
wire [63:0] at_least;

generate
for (i = 0; i < 8; i = i + 1) begin : pair_row
    for (j = 0; j < 8; j = j + 1) begin : pair
        if (i < j) begin : compare
            assign at_least[8 * i + j] = $signed(scores[21 * i +: 21]) >= $signed(scores[21 * j +: 21]);
        end else begin : unused
            assign at_least[8 * i + j] = 1'b0;
        end
    end
end
endgenerate

// lane i wins over every valid lane, ties to the smaller lane
wire [7:0] winner;

generate
for (i = 0; i < 8; i = i + 1) begin : lane_winner
    wire [7:0] beats;

    for (j = 0; j < 8; j = j + 1) begin : against
        if (j < i) begin : lower
            assign beats[j] = !score_valid[j] | !at_least[8 * j + i];
        end else if (j > i) begin : higher
            assign beats[j] = !score_valid[j] | at_least[8 * i + j];
        end else begin : self
            assign beats[j] = score_valid[i];
        end
    end

    assign winner[i] = &beats;
end
endgenerate

wire [2:0] winner_index = {
    winner[4] | winner[5] | winner[6] | winner[7],
    winner[2] | winner[3] | winner[6] | winner[7],
    winner[1] | winner[3] | winner[5] | winner[7]};

wire record_clock;

clock_gate u_gate_record (
    .clk(clk),
    .enable(stage_valid[STAGES - 1] | reset),
    .test_enable(scan_en),
    .gated_clk(record_clock)
);

always @(posedge record_clock) begin
    if (reset) begin
        win_found <= 1'b0;
        win_index <= 3'd0;
        win_score_valid <= 8'd0;
    end else begin
        win_found <= |score_valid;
        win_index <= winner_index;
        win_score_valid <= score_valid;
    end
end

always @(posedge record_clock) begin
    win_score <= scores;
end

endmodule
