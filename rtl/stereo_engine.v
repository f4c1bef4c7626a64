`include "stereo_defines.vh"

module stereo_engine (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        cfg_clk,
    input  wire        rst_cfg_n,
    input  wire        pix_valid,
    input  wire        pix_row_start,
    input  wire        pix_stripe_start,
    input  wire [7:0]  pix_left_new,
    input  wire [7:0]  pix_left_old,
    input  wire [7:0]  pix_right_new,
    input  wire [7:0]  pix_right_old,
    output wire        pix_ready,
    output wire        res_valid,
    output wire [23:0] res_data,
    input  wire        res_ready,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [34:0] scan_in,
    output wire [34:0] scan_out
);
    localparam LANES = `STEREO_LANES;
    localparam PERIOD = (8 + LANES - 1) / LANES;
    localparam WIN_LATENCY = 12 + 2 * PERIOD;
    localparam LSUM_LATENCY = 6;

    // cycles after the transfer: pin registers 1, broadcast 2 and 3, spine and
    // merge levels after the winner record, then nine stages to the east pins
    localparam BROADCAST_CYCLE = 3;
    localparam LSUM_CYCLE = BROADCAST_CYCLE + LSUM_LATENCY;
    localparam WIN_CYCLE = BROADCAST_CYCLE + WIN_LATENCY;
    localparam MERGE_CYCLE = WIN_CYCLE + 4;
    localparam LATENCY = MERGE_CYCLE + 9;

    // resets
    wire core_rst_n;
    wire cfg_rst_n;
    wire core_running;

    reset_synchronizer u_reset_sync_core (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // Copies for the reset gates on pix_ready and res_valid, placed at their pins at opposite
    // ends of the outline. Their release may differ from the core's by a cycle, which the
    // gates never see, because both registers are still low from the reset then.
    wire ready_rst_n;
    wire result_rst_n;

    reset_synchronizer u_reset_sync_ready (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(ready_rst_n)
    );

    reset_synchronizer u_reset_sync_result (
        .clk(clk_core),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(result_rst_n)
    );

    // the register port's own view of the core reset
    reset_synchronizer u_reset_sync_core_cfg (
        .clk(cfg_clk),
        .rst_in_n(rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_running)
    );

    reset_synchronizer u_reset_sync_cfg (
        .clk(cfg_clk),
        .rst_in_n(rst_cfg_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_rst_n)
    );

    // register port and its crossing
    wire        request;
    wire [26:0] holding;
    wire        acknowledge;
    wire        loaded;
    wire [31:0] read_data;
    wire        enable;
    wire [11:0] texture;
    wire [7:0]  confidence_threshold;
    wire [1:0]  clear;
    wire [1:0]  sticky;
    wire [31:0] column_count;
    wire [31:0] result_count;
    wire [31:0] overrun_count;

    register_port u_register_port (
        .cfg_clk(cfg_clk),
        .rst_n(cfg_rst_n),
        .core_running(core_running),
        .scan_en(scan_en),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .request(request),
        .holding(holding),
        .acknowledge(acknowledge),
        .loaded(loaded),
        .read_data(read_data)
    );

    register_core u_register_core (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .request(request),
        .holding(holding),
        .acknowledge(acknowledge),
        .loaded(loaded),
        .read_data(read_data),
        .enable(enable),
        .texture(texture),
        .confidence(confidence_threshold),
        .clear(clear),
        .sticky(sticky),
        .column_count(column_count),
        .result_count(result_count),
        .overrun_count(overrun_count)
    );

    // west pins and framing
    wire       column_valid;
    wire       column_kept;
    wire       column_complete;
    wire       column_error;
    wire [8:0] column_index;
    wire       column_row_start;
    wire       column_first_row;
    wire [7:0] column_left_new;
    wire [7:0] column_left_old;
    wire [7:0] column_right_new;
    wire [7:0] column_right_old;

    engine_framing #(
        .PERIOD(PERIOD)
    ) u_framing (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .gate_rst_n(ready_rst_n),
        .scan_en(scan_en),
        .run(enable & loaded),
        .pix_valid(pix_valid),
        .pix_row_start(pix_row_start),
        .pix_stripe_start(pix_stripe_start),
        .pix_left_new(pix_left_new),
        .pix_left_old(pix_left_old),
        .pix_right_new(pix_right_new),
        .pix_right_old(pix_right_old),
        .pix_ready(pix_ready),
        .column_valid(column_valid),
        .column_kept(column_kept),
        .column_complete(column_complete),
        .column_error(column_error),
        .column_index(column_index),
        .column_row_start(column_row_start),
        .column_first_row(column_first_row),
        .column_left_new(column_left_new),
        .column_left_old(column_left_old),
        .column_right_new(column_right_new),
        .column_right_old(column_right_old)
    );

    // broadcast
    wire [3:0]  bc_valid;
    wire [35:0] bc_column;
    wire [3:0]  bc_row_start;
    wire [3:0]  bc_first_row;
    wire [31:0] bc_left_new;
    wire [31:0] bc_left_old;
    wire [7:0]  hop_right_new;
    wire [7:0]  hop_right_old;
    wire [3:0]  slice_rst_n;

    engine_broadcast u_broadcast (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .column_kept(column_kept),
        .column_index(column_index),
        .column_row_start(column_row_start),
        .column_first_row(column_first_row),
        .column_left_new(column_left_new),
        .column_left_old(column_left_old),
        .column_right_new(column_right_new),
        .column_right_old(column_right_old),
        .bc_valid(bc_valid),
        .bc_column(bc_column),
        .bc_row_start(bc_row_start),
        .bc_first_row(bc_first_row),
        .bc_left_new(bc_left_new),
        .bc_left_old(bc_left_old),
        .hop_right_new(hop_right_new),
        .hop_right_old(hop_right_old),
        .slice_rst_n(slice_rst_n)
    );

    // slices
    wire [8:0]    hop_valid;
    wire [71:0]   hop_new;
    wire [71:0]   hop_old;
    wire [7:0]    win_valid;
    wire [7:0]    win_found;
    wire [23:0]   win_index;
    wire [1343:0] win_score;
    wire [63:0]   win_score_valid;
    wire [7:0]    lsum_valid;
    wire [111:0]  lsum_left;
    wire [175:0]  lsum_left_square;

    assign hop_valid[0] = bc_valid[0];
    assign hop_new[7:0] = hop_right_new;
    assign hop_old[7:0] = hop_right_old;

    stereo_slice u_slice0 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[0]),
        .bc_valid(bc_valid[0]),
        .bc_column(bc_column[8:0]),
        .bc_row_start(bc_row_start[0]),
        .bc_first_row(bc_first_row[0]),
        .bc_left_new(bc_left_new[7:0]),
        .bc_left_old(bc_left_old[7:0]),
        .hop_in_valid(hop_valid[0]),
        .hop_in_right_new(hop_new[7:0]),
        .hop_in_right_old(hop_old[7:0]),
        .hop_out_valid(hop_valid[1]),
        .hop_out_right_new(hop_new[15:8]),
        .hop_out_right_old(hop_old[15:8]),
        .win_valid(win_valid[0]),
        .win_found(win_found[0]),
        .win_index(win_index[2:0]),
        .win_score(win_score[167:0]),
        .win_score_valid(win_score_valid[7:0]),
        .lsum_valid(lsum_valid[0]),
        .lsum_left(lsum_left[13:0]),
        .lsum_left_square(lsum_left_square[21:0]),
        .scan_in(scan_in[3:0]),
        .scan_out(scan_out[3:0]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice1 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[0]),
        .bc_valid(bc_valid[0]),
        .bc_column(bc_column[8:0]),
        .bc_row_start(bc_row_start[0]),
        .bc_first_row(bc_first_row[0]),
        .bc_left_new(bc_left_new[7:0]),
        .bc_left_old(bc_left_old[7:0]),
        .hop_in_valid(hop_valid[1]),
        .hop_in_right_new(hop_new[15:8]),
        .hop_in_right_old(hop_old[15:8]),
        .hop_out_valid(hop_valid[2]),
        .hop_out_right_new(hop_new[23:16]),
        .hop_out_right_old(hop_old[23:16]),
        .win_valid(win_valid[1]),
        .win_found(win_found[1]),
        .win_index(win_index[5:3]),
        .win_score(win_score[335:168]),
        .win_score_valid(win_score_valid[15:8]),
        .lsum_valid(lsum_valid[1]),
        .lsum_left(lsum_left[27:14]),
        .lsum_left_square(lsum_left_square[43:22]),
        .scan_in(scan_in[7:4]),
        .scan_out(scan_out[7:4]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice2 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[1]),
        .bc_valid(bc_valid[1]),
        .bc_column(bc_column[17:9]),
        .bc_row_start(bc_row_start[1]),
        .bc_first_row(bc_first_row[1]),
        .bc_left_new(bc_left_new[15:8]),
        .bc_left_old(bc_left_old[15:8]),
        .hop_in_valid(hop_valid[2]),
        .hop_in_right_new(hop_new[23:16]),
        .hop_in_right_old(hop_old[23:16]),
        .hop_out_valid(hop_valid[3]),
        .hop_out_right_new(hop_new[31:24]),
        .hop_out_right_old(hop_old[31:24]),
        .win_valid(win_valid[2]),
        .win_found(win_found[2]),
        .win_index(win_index[8:6]),
        .win_score(win_score[503:336]),
        .win_score_valid(win_score_valid[23:16]),
        .lsum_valid(lsum_valid[2]),
        .lsum_left(lsum_left[41:28]),
        .lsum_left_square(lsum_left_square[65:44]),
        .scan_in(scan_in[11:8]),
        .scan_out(scan_out[11:8]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice3 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[1]),
        .bc_valid(bc_valid[1]),
        .bc_column(bc_column[17:9]),
        .bc_row_start(bc_row_start[1]),
        .bc_first_row(bc_first_row[1]),
        .bc_left_new(bc_left_new[15:8]),
        .bc_left_old(bc_left_old[15:8]),
        .hop_in_valid(hop_valid[3]),
        .hop_in_right_new(hop_new[31:24]),
        .hop_in_right_old(hop_old[31:24]),
        .hop_out_valid(hop_valid[4]),
        .hop_out_right_new(hop_new[39:32]),
        .hop_out_right_old(hop_old[39:32]),
        .win_valid(win_valid[3]),
        .win_found(win_found[3]),
        .win_index(win_index[11:9]),
        .win_score(win_score[671:504]),
        .win_score_valid(win_score_valid[31:24]),
        .lsum_valid(lsum_valid[3]),
        .lsum_left(lsum_left[55:42]),
        .lsum_left_square(lsum_left_square[87:66]),
        .scan_in(scan_in[15:12]),
        .scan_out(scan_out[15:12]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice4 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[2]),
        .bc_valid(bc_valid[2]),
        .bc_column(bc_column[26:18]),
        .bc_row_start(bc_row_start[2]),
        .bc_first_row(bc_first_row[2]),
        .bc_left_new(bc_left_new[23:16]),
        .bc_left_old(bc_left_old[23:16]),
        .hop_in_valid(hop_valid[4]),
        .hop_in_right_new(hop_new[39:32]),
        .hop_in_right_old(hop_old[39:32]),
        .hop_out_valid(hop_valid[5]),
        .hop_out_right_new(hop_new[47:40]),
        .hop_out_right_old(hop_old[47:40]),
        .win_valid(win_valid[4]),
        .win_found(win_found[4]),
        .win_index(win_index[14:12]),
        .win_score(win_score[839:672]),
        .win_score_valid(win_score_valid[39:32]),
        .lsum_valid(lsum_valid[4]),
        .lsum_left(lsum_left[69:56]),
        .lsum_left_square(lsum_left_square[109:88]),
        .scan_in(scan_in[19:16]),
        .scan_out(scan_out[19:16]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice5 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[2]),
        .bc_valid(bc_valid[2]),
        .bc_column(bc_column[26:18]),
        .bc_row_start(bc_row_start[2]),
        .bc_first_row(bc_first_row[2]),
        .bc_left_new(bc_left_new[23:16]),
        .bc_left_old(bc_left_old[23:16]),
        .hop_in_valid(hop_valid[5]),
        .hop_in_right_new(hop_new[47:40]),
        .hop_in_right_old(hop_old[47:40]),
        .hop_out_valid(hop_valid[6]),
        .hop_out_right_new(hop_new[55:48]),
        .hop_out_right_old(hop_old[55:48]),
        .win_valid(win_valid[5]),
        .win_found(win_found[5]),
        .win_index(win_index[17:15]),
        .win_score(win_score[1007:840]),
        .win_score_valid(win_score_valid[47:40]),
        .lsum_valid(lsum_valid[5]),
        .lsum_left(lsum_left[83:70]),
        .lsum_left_square(lsum_left_square[131:110]),
        .scan_in(scan_in[23:20]),
        .scan_out(scan_out[23:20]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice6 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[3]),
        .bc_valid(bc_valid[3]),
        .bc_column(bc_column[35:27]),
        .bc_row_start(bc_row_start[3]),
        .bc_first_row(bc_first_row[3]),
        .bc_left_new(bc_left_new[31:24]),
        .bc_left_old(bc_left_old[31:24]),
        .hop_in_valid(hop_valid[6]),
        .hop_in_right_new(hop_new[55:48]),
        .hop_in_right_old(hop_old[55:48]),
        .hop_out_valid(hop_valid[7]),
        .hop_out_right_new(hop_new[63:56]),
        .hop_out_right_old(hop_old[63:56]),
        .win_valid(win_valid[6]),
        .win_found(win_found[6]),
        .win_index(win_index[20:18]),
        .win_score(win_score[1175:1008]),
        .win_score_valid(win_score_valid[55:48]),
        .lsum_valid(lsum_valid[6]),
        .lsum_left(lsum_left[97:84]),
        .lsum_left_square(lsum_left_square[153:132]),
        .scan_in(scan_in[27:24]),
        .scan_out(scan_out[27:24]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    stereo_slice u_slice7 (
        .clk_core(clk_core),
        .rst_n(slice_rst_n[3]),
        .bc_valid(bc_valid[3]),
        .bc_column(bc_column[35:27]),
        .bc_row_start(bc_row_start[3]),
        .bc_first_row(bc_first_row[3]),
        .bc_left_new(bc_left_new[31:24]),
        .bc_left_old(bc_left_old[31:24]),
        .hop_in_valid(hop_valid[7]),
        .hop_in_right_new(hop_new[63:56]),
        .hop_in_right_old(hop_old[63:56]),
        .hop_out_valid(hop_valid[8]),
        .hop_out_right_new(hop_new[71:64]),
        .hop_out_right_old(hop_old[71:64]),
        .win_valid(win_valid[7]),
        .win_found(win_found[7]),
        .win_index(win_index[23:21]),
        .win_score(win_score[1343:1176]),
        .win_score_valid(win_score_valid[63:56]),
        .lsum_valid(lsum_valid[7]),
        .lsum_left(lsum_left[111:98]),
        .lsum_left_square(lsum_left_square[175:154]),
        .scan_in(scan_in[31:28]),
        .scan_out(scan_out[31:28]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    // the top's own chains are stitched after placement
    assign scan_out[34:32] = 3'b000;

    // result line, which also gives each stage its load enable
    wire [LATENCY-1:0] busy;
    wire [11:0]        disparity;
    wire [7:0]         confidence;
    wire               low_texture;
    wire               low_confidence;
    wire               result_sent;
    wire               result_overrun;

    engine_result #(
        .LATENCY(LATENCY)
    ) u_result (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .gate_rst_n(result_rst_n),
        .scan_en(scan_en),
        .column_valid(column_valid),
        .column_kept(column_kept),
        .column_complete(column_complete),
        .disparity(disparity),
        .confidence(confidence),
        .low_texture(low_texture),
        .low_confidence(low_confidence),
        .res_ready(res_ready),
        .res_valid(res_valid),
        .res_data(res_data),
        .busy(busy),
        .result_sent(result_sent),
        .result_overrun(result_overrun)
    );

    // merge
    wire [5:0]   winner;
    wire [4:0]   available;
    wire [104:0] samples;

    engine_merge u_merge (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(busy[WIN_CYCLE+3:WIN_CYCLE]),
        .win_found(win_found),
        .win_index(win_index),
        .win_score(win_score),
        .win_score_valid(win_score_valid),
        .disparity(winner),
        .available(available),
        .samples(samples)
    );

    // confidence and subpixel steps
    engine_confidence #(
        .LSUM_CYCLE(LSUM_CYCLE),
        .MERGE_CYCLE(MERGE_CYCLE),
        .LATENCY(LATENCY)
    ) u_confidence (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .busy(busy),
        .lsum_left(lsum_left[13:0]),
        .lsum_left_square(lsum_left_square[21:0]),
        .texture(texture),
        .confidence_threshold(confidence_threshold),
        .score(samples[62:42]),
        .confidence(confidence),
        .low_texture(low_texture),
        .low_confidence(low_confidence)
    );

    engine_subpixel u_subpixel (
        .clk_core(clk_core),
        .scan_en(scan_en),
        .load(busy[MERGE_CYCLE+7:MERGE_CYCLE]),
        .winner(winner),
        .available(available),
        .samples(samples),
        .disparity(disparity)
    );

    // status and counters
    engine_status u_status (
        .clk_core(clk_core),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .column_accepted(column_valid),
        .framing_error(column_error),
        .result_sent(result_sent),
        .result_overrun(result_overrun),
        .clear(clear),
        .sticky(sticky),
        .column_count(column_count),
        .result_count(result_count),
        .overrun_count(overrun_count)
    );
endmodule
