module engine_broadcast (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        column_kept,
    input  wire [8:0]  column_index,
    input  wire        column_row_start,
    input  wire        column_first_row,
    input  wire [7:0]  column_left_new,
    input  wire [7:0]  column_left_old,
    input  wire [7:0]  column_right_new,
    input  wire [7:0]  column_right_old,
    output wire [3:0]  bc_valid,
    output wire [35:0] bc_column,
    output wire [3:0]  bc_row_start,
    output wire [3:0]  bc_first_row,
    output wire [31:0] bc_left_new,
    output wire [31:0] bc_left_old,
    output reg  [7:0]  hop_right_new,
    output reg  [7:0]  hop_right_old,
    output wire [3:0]  slice_rst_n
);
    // One copy of the final stage for each pair of slices, placed under the pair. The copies'
    // registers carry keep, so that synthesis does not fold copies with the same inputs into
    // one register.
    reg reset_stage;

    always @(posedge clk_core)
        reset_stage <= rst_n;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : copy
            (* keep *) reg       valid;
            (* keep *) reg [8:0] index;
            (* keep *) reg       row_start;
            (* keep *) reg       first_row;
            (* keep *) reg [7:0] left_new;
            (* keep *) reg [7:0] left_old;
            (* keep *) reg       reset_n;
            wire      data_clk;

            always @(posedge clk_core) begin
                reset_n <= reset_stage;
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= column_kept;
            end

            clock_gate u_gate (
                .clk(clk_core),
                .enable(column_kept | !rst_n),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge data_clk) begin
                if (!rst_n) begin
                    index <= 9'd0;
                    row_start <= 1'b0;
                    first_row <= 1'b0;
                    left_new <= 8'd0;
                    left_old <= 8'd0;
                end else begin
                    index <= column_index;
                    row_start <= column_row_start;
                    first_row <= column_first_row;
                    left_new <= column_left_new;
                    left_old <= column_left_old;
                end
            end

            assign bc_valid[pair] = valid;
            assign bc_column[9*pair +: 9] = index;
            assign bc_row_start[pair] = row_start;
            assign bc_first_row[pair] = first_row;
            assign bc_left_new[8*pair +: 8] = left_new;
            assign bc_left_old[8*pair +: 8] = left_old;
            assign slice_rst_n[pair] = reset_n;
        end
    endgenerate

    // right stream into the first slice, beside its broadcast copy
    wire hop_clk;

    clock_gate u_gate_hop (
        .clk(clk_core),
        .enable(column_kept | !rst_n),
        .test_enable(scan_en),
        .gated_clk(hop_clk)
    );

    always @(posedge hop_clk) begin
        if (!rst_n) begin
            hop_right_new <= 8'd0;
            hop_right_old <= 8'd0;
        end else begin
            hop_right_new <= column_right_new;
            hop_right_old <= column_right_old;
        end
    end
endmodule
