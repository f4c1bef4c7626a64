module engine_framing #(
    parameter PERIOD = 2
) (
    input  wire       clk_core,
    input  wire       rst_n,
    input  wire       gate_rst_n,
    input  wire       scan_en,
    input  wire       run,
    input  wire       pix_valid,
    input  wire       pix_row_start,
    input  wire       pix_stripe_start,
    input  wire [7:0] pix_left_new,
    input  wire [7:0] pix_left_old,
    input  wire [7:0] pix_right_new,
    input  wire [7:0] pix_right_old,
    output wire       pix_ready,
    output reg        column_valid,
    output reg        column_kept,
    output reg        column_complete,
    output reg        column_error,
    output reg  [8:0] column_index,
    output reg        column_row_start,
    output reg        column_first_row,
    output reg  [7:0] column_left_new,
    output reg  [7:0] column_left_old,
    output reg  [7:0] column_right_new,
    output reg  [7:0] column_right_old
);
    localparam SLOT_BITS = PERIOD > 1 ? $clog2(PERIOD) : 1;
    localparam [31:0] LAST = PERIOD - 1;
    localparam [SLOT_BITS-1:0] LAST_SLOT = LAST[SLOT_BITS-1:0];

    // slot counter and ready
    reg [SLOT_BITS-1:0] slot;
    reg                 ready;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            slot <= {SLOT_BITS{1'b0}};
            ready <= 1'b0;
        end else begin
            if (slot == LAST_SLOT)
                slot <= {SLOT_BITS{1'b0}};
            else
                slot <= slot + 1'b1;
            ready <= run && slot == LAST_SLOT;
        end
    end

    // The register drops only with its next edge, so the reset also gates the pin. The gate
    // has a reset synchronizer of its own beside the pin, because the shared one is 350 um away.
    assign pix_ready = ready & gate_rst_n;

    // west pin registers
    reg       valid_pin;
    reg       ready_pin;
    reg       row_start_pin;
    reg       stripe_start_pin;
    reg [7:0] left_new_pin;
    reg [7:0] left_old_pin;
    reg [7:0] right_new_pin;
    reg [7:0] right_old_pin;
    wire      pin_clk;

    always @(posedge clk_core) begin
        if (!rst_n) begin
            valid_pin <= 1'b0;
            ready_pin <= 1'b0;
        end else begin
            valid_pin <= pix_valid;
            ready_pin <= ready;
        end
    end

    clock_gate u_gate_pin (
        .clk(clk_core),
        .enable(ready | !rst_n),
        .test_enable(scan_en),
        .gated_clk(pin_clk)
    );

    always @(posedge pin_clk) begin
        if (!rst_n) begin
            row_start_pin <= 1'b0;
            stripe_start_pin <= 1'b0;
            left_new_pin <= 8'd0;
            left_old_pin <= 8'd0;
            right_new_pin <= 8'd0;
            right_old_pin <= 8'd0;
        end else begin
            row_start_pin <= pix_row_start;
            stripe_start_pin <= pix_stripe_start;
            left_new_pin <= pix_left_new;
            left_old_pin <= pix_left_old;
            right_new_pin <= pix_right_new;
            right_old_pin <= pix_right_old;
        end
    end

    wire accepted = valid_pin & ready_pin;

    // framing state
    reg  [8:0] next_column;
    reg  [2:0] row;
    reg        recovery;
    wire       state_clk;

    wire row_end = next_column == 9'd0;
    wire early_start = !recovery && row_start_pin && !row_end;
    wire missing_start = !recovery && !row_start_pin && row_end;
    wire stray_stripe = stripe_start_pin && !row_start_pin;
    wire error = early_start || missing_start || stray_stripe;
    wire keep = row_start_pin || (!recovery && !row_end && !stripe_start_pin);
    wire restart = row_start_pin && (recovery || !row_end || stripe_start_pin);

    reg  [2:0] row_of_column;
    wire [8:0] index_of_column = row_start_pin ? 9'd0 : next_column;

    always @(*) begin
        if (restart)
            row_of_column = 3'd0;
        else if (row_start_pin && row != 3'd7)
            row_of_column = row + 3'd1;
        else
            row_of_column = row;
    end

    wire complete = row_of_column >= 3'd6 && index_of_column >= 9'd6;
    wire leaving = row_of_column == 3'd7;

    clock_gate u_gate_state (
        .clk(clk_core),
        .enable(accepted | !rst_n),
        .test_enable(scan_en),
        .gated_clk(state_clk)
    );

    always @(posedge state_clk) begin
        if (!rst_n) begin
            next_column <= 9'd0;
            row <= 3'd0;
            recovery <= 1'b1;
        end else begin
            recovery <= !keep;
            if (keep) begin
                next_column <= index_of_column + 9'd1;
                row <= row_of_column;
            end
        end
    end

    // column flags
    always @(posedge clk_core) begin
        if (!rst_n) begin
            column_valid <= 1'b0;
            column_kept <= 1'b0;
            column_complete <= 1'b0;
            column_error <= 1'b0;
        end else begin
            column_valid <= accepted;
            column_kept <= accepted && keep;
            column_complete <= accepted && keep && complete;
            column_error <= accepted && error;
        end
    end

    // column data, leaving row masked until the window is full
    wire column_clk;

    clock_gate u_gate_column (
        .clk(clk_core),
        .enable((accepted && keep) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(column_clk)
    );

    always @(posedge column_clk) begin
        if (!rst_n) begin
            column_index <= 9'd0;
            column_row_start <= 1'b0;
            column_first_row <= 1'b0;
            column_left_new <= 8'd0;
            column_left_old <= 8'd0;
            column_right_new <= 8'd0;
            column_right_old <= 8'd0;
        end else begin
            column_index <= index_of_column;
            column_row_start <= row_start_pin;
            column_first_row <= row_of_column == 3'd0;
            column_left_new <= left_new_pin;
            column_left_old <= leaving ? left_old_pin : 8'd0;
            column_right_new <= right_new_pin;
            column_right_old <= leaving ? right_old_pin : 8'd0;
        end
    end
endmodule
