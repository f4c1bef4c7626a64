module register_port (
    input  wire        cfg_clk,
    input  wire        rst_n,
    input  wire        core_running,
    input  wire        scan_en,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         request,
    output reg  [26:0] holding,
    input  wire        acknowledge,
    input  wire        loaded,
    input  wire [31:0] read_data
);
    // north pin registers
    reg        req_pin;
    reg        write_pin;
    reg [7:0]  addr_pin;
    reg [31:0] wdata_pin;

    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            req_pin <= 1'b0;
            write_pin <= 1'b0;
            addr_pin <= 8'd0;
            wdata_pin <= 32'd0;
        end else begin
            req_pin <= reg_req;
            write_pin <= reg_write;
            addr_pin <= reg_addr;
            wdata_pin <= reg_wdata;
        end
    end

    // crossing from the core
    wire acknowledge_sync;
    wire loaded_sync;

    synchronizer u_sync_acknowledge (
        .clk(cfg_clk),
        .data_in(acknowledge),
        .data_out(acknowledge_sync)
    );

    synchronizer u_sync_loaded (
        .clk(cfg_clk),
        .data_in(loaded),
        .data_out(loaded_sync)
    );

    // address decode
    wire [5:0] word = addr_pin[7:2];
    wire       aligned = addr_pin[1:0] == 2'b00;
    wire       config_register = aligned && word <= 6'd2;
    wire       status_register = aligned && word == 6'd4;
    wire       counter_register = aligned && word >= 6'd5 && word <= 6'd7;
    wire       core_access = status_register || (counter_register && !write_pin);

    // configuration
    reg        control_enable;
    reg [11:0] texture;
    reg [7:0]  confidence;
    reg [31:0] local_data;

    always @(*) begin
        case (word)
            6'd0: local_data = {31'd0, control_enable};
            6'd1: local_data = {20'd0, texture};
            6'd2: local_data = {24'd0, confidence};
            default: local_data = 32'd0;
        endcase
    end

    // transfers to the core go one at a time. The configuration goes first,
    // and again whenever the core reports that it has lost its copy
    reg        acknowledged;
    reg        config_wait;
    reg        core_wait;
    reg        dirty;
    reg        status_job;
    reg        status_sent;
    reg        seen;

    wire crossing_idle = !request && !acknowledge_sync && !seen;
    wire config_wanted = dirty || !loaded_sync;
    wire start_config = crossing_idle && config_wanted;
    wire start_status = crossing_idle && !config_wanted && core_wait && !status_sent;
    wire decode = req_pin && !acknowledged && !config_wait && !core_wait;

    // core_running falls with rst_core_n, without a clock edge. An acknowledge
    // that is still in the synchronizer when the core reset arrives is not
    // taken, so the request stays up and the core serves it again
    always @(posedge cfg_clk) begin
        if (!rst_n)
            seen <= 1'b0;
        else
            seen <= request && acknowledge_sync && core_running && !seen;
    end

    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            request <= 1'b0;
            status_job <= 1'b0;
        end else if (start_config || start_status) begin
            request <= 1'b1;
            status_job <= start_status;
        end else if (seen) begin
            request <= 1'b0;
        end
    end

    wire holding_clk;

    clock_gate u_gate_holding (
        .clk(cfg_clk),
        .enable(start_config || start_status),
        .test_enable(scan_en),
        .gated_clk(holding_clk)
    );

    always @(posedge holding_clk)
        holding <= {confidence, texture, control_enable, wdata_pin[1:0], addr_pin[3:2], write_pin, start_status};

    // the core may be sampling the holding register while the request or its acknowledge is up
    always @(posedge cfg_clk)
        if (start_config || start_status)
            assert (!request && !acknowledge_sync);

    // host handshake. Completion only sets the acknowledge flop, so a core
    // reset that meets the edge either completes the access or leaves it waiting
    always @(posedge cfg_clk) begin
        if (!rst_n) begin
            acknowledged <= 1'b0;
            config_wait <= 1'b0;
            core_wait <= 1'b0;
            reg_rdata <= 32'd0;
            dirty <= 1'b1;
            status_sent <= 1'b0;
            control_enable <= 1'b0;
            texture <= 12'h020;
            confidence <= 8'h40;
        end else begin
            if (start_config)
                dirty <= 1'b0;
            if (start_status)
                status_sent <= 1'b1;

            if (decode) begin
                reg_rdata <= (config_register && !write_pin) ? local_data : 32'd0;
                if (config_register && write_pin) begin
                    if (word == 6'd0)
                        control_enable <= wdata_pin[0];
                    if (word == 6'd1)
                        texture <= wdata_pin[11:0];
                    if (word == 6'd2)
                        confidence <= wdata_pin[7:0];
                    dirty <= 1'b1;
                    config_wait <= 1'b1;
                end else if (core_access) begin
                    status_sent <= 1'b0;
                    core_wait <= 1'b1;
                end else begin
                    acknowledged <= 1'b1;
                end
            end

            if (config_wait && !acknowledged && !dirty && loaded_sync && crossing_idle && core_running)
                acknowledged <= 1'b1;

            if (core_wait && !acknowledged && seen && status_job) begin
                if (!write_pin)
                    reg_rdata <= read_data;
                acknowledged <= 1'b1;
            end

            if (acknowledged && !req_pin) begin
                acknowledged <= 1'b0;
                config_wait <= 1'b0;
                core_wait <= 1'b0;
            end
        end
    end

    assign reg_ack = acknowledged & rst_n;
endmodule
