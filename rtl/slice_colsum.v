module slice_colsum #(
    parameter LANES = 4,
    parameter STAGES = 16
) (
    input clk,
    input reset,
    input scan_en,
    input [STAGES:1] stage_valid,
    input [8:0] column,
    input first_row,
    input first_valid,
    input first_keep,
    input [7:0] left_new,
    input [7:0] left_old,
    input [63:0] shifted_new,
    input [63:0] shifted_old,
    input [63:0] entry_new,
    input [63:0] entry_old,
    output reg [59:0] side_sums,
    output reg [151:0] cross_sums
);

localparam P = (8 + LANES - 1) / LANES;
localparam SIDE_STAGE = 3;
localparam CROSS_STAGE = 1 + P;
localparam WRITE_STAGE = 2 + P;
localparam WIDE = 8 * LANES * P;

genvar bank;
genvar group;
genvar slot;
genvar lane;

// first_row and column, one entry a stage from stage 2
reg [10 * (WRITE_STAGE - 1) - 1:0] control_pipe;

always @(posedge clk) begin
    control_pipe <= {control_pipe[10 * (WRITE_STAGE - 1) - 11:0], first_row, column};
end

wire read_bank = control_pipe[0];
wire side_bank = control_pipe[10 * (SIDE_STAGE - 2)];
wire side_first_row = control_pipe[10 * (SIDE_STAGE - 2) + 9];
wire cross_bank = control_pipe[10 * (CROSS_STAGE - 2)];
wire cross_first_row = control_pipe[10 * (CROSS_STAGE - 2) + 9];
wire [8:0] write_column = control_pipe[10 * (WRITE_STAGE - 2) +: 9];

// macros: bank column[0], address column[8:1], low and high half of the word
wire [255:0] write_word = {44'd0, side_sums, cross_sums};

generate
for (bank = 0; bank < 2; bank = bank + 1) begin : bank_access
    wire read_enable = stage_valid[1] & (column[0] == bank) & !reset;
    wire write_enable = stage_valid[WRITE_STAGE] & (write_column[0] == bank) & !reset;
    wire [255:0] read_word;
    reg [211:0] read_data;

    sram_256x128 u_sram_low (
        .clk(clk),
        .read_enable(read_enable),
        .write_enable(write_enable),
        .read_address(column[8:1]),
        .write_address(write_column[8:1]),
        .write_data(write_word[127:0]),
        .read_data(read_word[127:0])
    );

    sram_256x128 u_sram_high (
        .clk(clk),
        .read_enable(read_enable),
        .write_enable(write_enable),
        .read_address(column[8:1]),
        .write_address(write_column[8:1]),
        .write_data(write_word[255:128]),
        .read_data(read_word[255:128])
    );

`ifndef SYNTHESIS
    // single port: a write in a read cycle would return the wrong word, checked from the
    // first reset on, since the flops behind the enables hold any value before it
    reg reset_seen = 1'b0;
    always @(posedge clk) begin
        if (reset)
            reset_seen <= 1'b1;
        if (reset_seen)
            assert (!(read_enable && write_enable));
    end
`endif

    // read data stops at a register beside the macros
    wire read_clock;

    clock_gate u_gate_read (
        .clk(clk),
        .enable((stage_valid[2] & (read_bank == bank)) | reset),
        .test_enable(scan_en),
        .gated_clk(read_clock)
    );

    always @(posedge read_clock) begin
        read_data <= read_word[211:0];
    end
end
endgenerate

// stored sums read as zero in the first row of a stripe
wire [59:0] side_old = (side_bank ? bank_access[1].read_data[211:152] : bank_access[0].read_data[211:152]) & {60{!side_first_row}};
wire [151:0] cross_old = (cross_bank ? bank_access[1].read_data[151:0] : bank_access[0].read_data[151:0]) & {152{!cross_first_row}};

// left pixels and squares of the column
wire left_clock;
reg [7:0] left_new_hold;
reg [7:0] left_old_hold;
reg [15:0] square_left_new;
reg [15:0] square_left_old;
reg [15:0] square_right_new;
reg [15:0] square_right_old;

clock_gate u_gate_left (
    .clk(clk),
    .enable(stage_valid[1] | reset),
    .test_enable(scan_en),
    .gated_clk(left_clock)
);

always @(posedge left_clock) begin
    left_new_hold <= left_new;
    left_old_hold <= left_old;
    square_left_new <= left_new * left_new;
    square_left_old <= left_old * left_old;
    square_right_new <= shifted_new[7:0] * shifted_new[7:0];
    square_right_old <= shifted_old[7:0] * shifted_old[7:0];
end

// cross products, lanes of group g in stage 1 + g
wire [WIDE + 63:0] padded_new = {{WIDE{1'b0}}, entry_new};
wire [WIDE + 63:0] padded_old = {{WIDE{1'b0}}, entry_old};
wire [16 * LANES - 1:0] slot_product_new;
wire [16 * LANES - 1:0] slot_product_old;

// operands as an and-or of the group selects, the stage 1 selects also
// carry the right valid bit and the row start, to keep both off the path
generate
for (slot = 0; slot < LANES; slot = slot + 1) begin : product_slot
    integer g;
    wire [7:0] first_new;
    wire [7:0] first_old;
    reg [7:0] right_new;
    reg [7:0] right_old;

    if (slot == 0) begin : incoming
        assign first_new = shifted_new[7:0] & {8{first_valid}};
        assign first_old = shifted_old[7:0] & {8{first_valid}};
    end else begin : history
        assign first_new = entry_new[8 * slot - 8 +: 8] & {8{first_keep}};
        assign first_old = entry_old[8 * slot - 8 +: 8] & {8{first_keep}};
    end

    always @* begin
        right_new = first_new;
        right_old = first_old;
        for (g = 1; g < P; g = g + 1) begin
            right_new = right_new | (padded_new[8 * (g * LANES + slot) +: 8] & {8{stage_valid[1 + g]}});
            right_old = right_old | (padded_old[8 * (g * LANES + slot) +: 8] & {8{stage_valid[1 + g]}});
        end
    end

    wire [7:0] slot_left_new = stage_valid[1] ? left_new : left_new_hold;
    wire [7:0] slot_left_old = stage_valid[1] ? left_old : left_old_hold;

    assign slot_product_new[16 * slot +: 16] = right_new * slot_left_new;
    assign slot_product_old[16 * slot +: 16] = right_old * slot_left_old;
end
endgenerate

wire [P - 1:0] product_clock;

generate
for (group = 0; group < P; group = group + 1) begin : product_gate
    clock_gate u_gate_product (
        .clk(clk),
        .enable(stage_valid[1 + group] | reset),
        .test_enable(scan_en),
        .gated_clk(product_clock[group])
    );
end
endgenerate

wire [151:0] cross_next;

generate
for (lane = 0; lane < 8; lane = lane + 1) begin : lane_update
    reg [15:0] product_new;
    reg [15:0] product_old;

    always @(posedge product_clock[lane / LANES]) begin
        product_new <= slot_product_new[16 * (lane % LANES) +: 16];
        product_old <= slot_product_old[16 * (lane % LANES) +: 16];
    end

    assign cross_next[19 * lane +: 19] = cross_old[19 * lane +: 19] + {3'd0, product_new} - {3'd0, product_old};
end
endgenerate

// column-sum update, new row in and leaving row out
wire [10:0] left_next = side_old[10:0] + {3'd0, left_new_hold} - {3'd0, left_old_hold};
wire [10:0] right_next = side_old[21:11] + {3'd0, entry_new[7:0]} - {3'd0, entry_old[7:0]};
wire [18:0] left_square_next = side_old[40:22] + {3'd0, square_left_new} - {3'd0, square_left_old};
wire [18:0] right_square_next = side_old[59:41] + {3'd0, square_right_new} - {3'd0, square_right_old};

wire side_clock;
wire cross_clock;

clock_gate u_gate_side (
    .clk(clk),
    .enable(stage_valid[SIDE_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(side_clock)
);

clock_gate u_gate_cross (
    .clk(clk),
    .enable(stage_valid[CROSS_STAGE] | reset),
    .test_enable(scan_en),
    .gated_clk(cross_clock)
);

always @(posedge side_clock) begin
    side_sums <= {right_square_next, left_square_next, right_next, left_next};
end

always @(posedge cross_clock) begin
    cross_sums <= cross_next;
end

endmodule
