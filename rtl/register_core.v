module register_core (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        request,
    input  wire [26:0] holding,
    output reg         acknowledge,
    output reg         loaded,
    output reg  [31:0] read_data,
    output reg         enable,
    output reg  [11:0] texture,
    output reg  [7:0]  confidence,
    output wire [1:0]  clear,
    input  wire [1:0]  sticky,
    input  wire [31:0] column_count,
    input  wire [31:0] result_count,
    input  wire [31:0] overrun_count
);
    wire request_sync;

    synchronizer u_sync_request (
        .clk(clk_core),
        .data_in(request),
        .data_out(request_sync)
    );

    // the holding register is stable while the request is high, so it is
    // read in the cycle after the synchronized request rises. Nothing is
    // served in reset, which keeps the held read data of a request that the
    // register port may already have seen
    wire serve = request_sync && !acknowledge && rst_n;
    wire status_access = holding[0];
    wire status_write = holding[1];
    wire [1:0] select = holding[3:2];

    always @(posedge clk_core) begin
        if (!rst_n)
            acknowledge <= 1'b0;
        else
            acknowledge <= request_sync;
    end

    // configuration copy
    wire config_clk;

    clock_gate u_gate_config (
        .clk(clk_core),
        .enable((serve && !status_access) || !rst_n),
        .test_enable(scan_en),
        .gated_clk(config_clk)
    );

    always @(posedge config_clk) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            enable <= 1'b0;
            texture <= 12'h020;
            confidence <= 8'h40;
        end else begin
            loaded <= 1'b1;
            enable <= holding[6];
            texture <= holding[18:7];
            confidence <= holding[26:19];
        end
    end

    // status snapshot, held without reset
    wire        read_clk;
    reg  [31:0] snapshot;

    always @(*) begin
        case (select)
            2'd0: snapshot = {29'd0, loaded, sticky};
            2'd1: snapshot = column_count;
            2'd2: snapshot = result_count;
            default: snapshot = overrun_count;
        endcase
    end

    clock_gate u_gate_read (
        .clk(clk_core),
        .enable(serve && status_access && !status_write),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk)
        read_data <= snapshot;

    assign clear = (serve && status_access && status_write) ? holding[5:4] : 2'b00;
endmodule
