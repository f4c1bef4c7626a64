`include "stereo_defines.vh"

module stereo_engine_tb;

  localparam integer SLOT = (8 + `STEREO_LANES - 1) / `STEREO_LANES;
  localparam integer LATENCY = 32;
  localparam integer LATENCY_LIMIT = 52;
  localparam integer CASE_DEPTH = 32768;
  localparam integer BOARD_DEPTH = 65536;
  localparam integer TIMEOUT_CFG_CYCLES = 400;
  localparam real RESET_NS = 40.0;
  localparam real CFG_PERIOD_NS = 10.0;
  localparam real DRIVE_NS = 0.1;
  localparam real SETTLE_NS = 0.005;

  localparam [7:0] CONTROL = 8'h00;
  localparam [7:0] TEXTURE = 8'h04;
  localparam [7:0] CONFIDENCE = 8'h08;
  localparam [7:0] STATUS = 8'h10;
  localparam [7:0] COLUMN_COUNT = 8'h14;
  localparam [7:0] RESULT_COUNT = 8'h18;
  localparam [7:0] OVERRUN_COUNT = 8'h1C;
  localparam [11:0] TEXTURE_RESET = 12'h020;
  localparam [7:0] CONFIDENCE_RESET = 8'h40;
  localparam [31:0] STATUS_LOADED = 32'h4;

  localparam [23:0] RESULT_INCOMPLETE = 24'h100000;
  localparam [23:0] RESULT_DISCARDED = 24'h900000;

  localparam integer SOURCE_IDLE = 0;
  localparam integer SOURCE_CASE = 1;
  localparam integer SOURCE_RANDOM = 2;
  localparam integer SOURCE_DISCARD = 3;

  localparam integer VALID_ALWAYS = 0;
  localparam integer VALID_BURSTS = 1;

  localparam integer READY_ALWAYS = 0;
  localparam integer READY_RANDOM = 1;

  localparam integer CHECK_NONE = 0;
  localparam integer CHECK_EXACT = 1;
  localparam integer CHECK_TEXTURE = 2;

  // ports
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_row_start = 1'b0;
  logic pix_stripe_start = 1'b0;
  logic [7:0] pix_left_new = 8'd0;
  logic [7:0] pix_left_old = 8'd0;
  logic [7:0] pix_right_new = 8'd0;
  logic [7:0] pix_right_old = 8'd0;
  wire pix_ready;
  wire res_valid;
  wire [23:0] res_data;
  logic res_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [34:0] scan_in = 35'd0;
  wire [34:0] scan_out;

  stereo_engine dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .pix_valid(pix_valid),
    .pix_row_start(pix_row_start),
    .pix_stripe_start(pix_stripe_start),
    .pix_left_new(pix_left_new),
    .pix_left_old(pix_left_old),
    .pix_right_new(pix_right_new),
    .pix_right_old(pix_right_old),
    .pix_ready(pix_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_root = "tests/cases";
  integer seed = 1;
  integer period_ps = 943;
  real cfg_phase_ns = 3.217;
  logic [31:0] random_state = 32'h1234_5678;

  integer errors = 0;
  bit bench_live = 1'b0;

  // clocks
  initial begin : core_clock
    real period_ns;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk_core = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin : register_clock
    integer phase_ps;
    integer seed_value;
    seed_value = 1;
    if ($value$plusargs("seed=%d", seed_value)) begin
    end
    phase_ps = 3217 + (seed_value * 1543) % 4000;
    cfg_phase_ns = phase_ps / 1000.0;
    #(cfg_phase_ns);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  function automatic real core_period_ns();
    return period_ps / 1000.0;
  endfunction

  // random numbers
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic integer random_range(input integer low, input integer high);
    return low + integer'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return 0.05 + 0.9 * ((random_word() % 1000) / 1000.0);
  endfunction

  // errors
  task automatic error(input string message);
    errors = errors + 1;
    if (errors <= 25) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic fatal(input string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;
  endtask

  initial begin : watchdog
    integer limit_us;
    limit_us = 200;
    if ($value$plusargs("watchdog_us=%d", limit_us)) begin
    end
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog after %0d us in test %s", limit_us, test_name));
  end

  // case files
  logic [33:0] case_columns [0:CASE_DEPTH-1];
  logic [23:0] case_results [0:CASE_DEPTH-1];
  logic [31:0] case_meta [0:3];
  integer case_variance [0:CASE_DEPTH-1];
  integer case_row [0:CASE_DEPTH-1];
  integer case_x [0:CASE_DEPTH-1];
  integer case_length = 0;
  integer case_reset_after = -1;
  logic [11:0] case_texture = TEXTURE_RESET;
  logic [7:0] case_confidence = CONFIDENCE_RESET;
  bit case_clean = 1'b0;
  string case_name = "";
  integer column_left [0:511];
  integer column_left_square [0:511];

  task automatic load_case(input string name);
    string folder;
    integer i;
    integer row;
    integer x;
    integer left_new;
    integer left_old;
    integer base_left;
    integer base_square;
    integer sum_left;
    integer sum_square;
    integer k;
    integer mismatches;
    logic [33:0] column;
    logic [23:0] result;

    folder = {case_root, "/", name};
    for (i = 0; i < 4; i = i + 1) begin
      case_meta[i] = 32'd0;
    end
    $readmemh({folder, "/meta.hex"}, case_meta);
    if (case_meta[0] == 32'd0 || case_meta[0] > CASE_DEPTH) begin
      fatal($sformatf("case %s: meta.hex missing or column count %0d out of range", name, case_meta[0]));
    end
    case_length = integer'(case_meta[0]);
    case_reset_after = (case_meta[1] == 32'hFFFF_FFFF) ? -1 : integer'(case_meta[1]);
    case_texture = case_meta[2][11:0];
    case_confidence = case_meta[3][7:0];
    case_name = name;
    for (i = 0; i < case_length; i = i + 1) begin
      case_columns[i] = 34'h3_FFFF_FFFF;
      case_results[i] = 24'hFFFFFF;
    end
    $readmemh({folder, "/columns.hex"}, case_columns);
    $readmemh({folder, "/results.hex"}, case_results);
    if (case_columns[case_length - 1] === 34'h3_FFFF_FFFF || case_results[case_length - 1] === 24'hFFFFFF) begin
      fatal($sformatf("case %s: columns.hex or results.hex shorter than %0d lines", name, case_length));
    end

    // left variance of every complete window, where the framing is clean
    case_clean = case_reset_after < 0;
    row = -1;
    x = 511;
    for (i = 0; i < case_length; i = i + 1) begin
      column = case_columns[i];
      if (i == 0 && !(column[33] && column[32])) begin
        case_clean = 1'b0;
      end
      if (column[32]) begin
        if (x != 511) begin
          case_clean = 1'b0;
        end
        x = 0;
        row = column[33] ? 0 : row + 1;
      end else begin
        if (column[33]) begin
          case_clean = 1'b0;
        end
        x = x + 1;
        if (x > 511) begin
          case_clean = 1'b0;
          x = 511;
        end
      end
      if (row < 0) begin
        row = 0;
      end
      case_row[i] = row;
      case_x[i] = x;
      left_new = integer'(column[31:24]);
      left_old = row < 7 ? 0 : integer'(column[23:16]);
      base_left = row == 0 ? 0 : column_left[x];
      base_square = row == 0 ? 0 : column_left_square[x];
      column_left[x] = base_left + left_new - left_old;
      column_left_square[x] = base_square + left_new * left_new - left_old * left_old;
      case_variance[i] = -1;
      if (row >= 6 && x >= 6) begin
        sum_left = 0;
        sum_square = 0;
        for (k = x - 6; k <= x; k = k + 1) begin
          sum_left = sum_left + column_left[k];
          sum_square = sum_square + column_left_square[k];
        end
        case_variance[i] = 49 * sum_square - sum_left * sum_left;
      end
    end

    // the reference results must follow the result format
    mismatches = 0;
    if (case_clean) begin
      for (i = 0; i < case_length; i = i + 1) begin
        result = case_results[i];
        if (case_variance[i] < 0) begin
          if (result != RESULT_INCOMPLETE) begin
            mismatches = mismatches + 1;
            if (mismatches <= 5) begin
              error($sformatf("case %s column %0d (row %0d, x %0d): results.hex gives %06h for an incomplete window",
                              name, i, case_row[i], case_x[i], result));
            end
          end
        end else if (result[23] || result[20]
                     || result[21] != (case_variance[i] < (integer'(case_texture) << 8))
                     || result[22] != (result[19:12] < case_confidence)) begin
          mismatches = mismatches + 1;
          if (mismatches <= 5) begin
            error($sformatf("case %s column %0d: results.hex flags of %06h disagree with left variance %0d",
                            name, i, result, case_variance[i]));
          end
        end
      end
    end
    $display("case %s: %0d columns, reset after %0d, texture %03h, confidence %02h, %s framing",
             name, case_length, case_reset_after, case_texture, case_confidence, case_clean ? "clean" : "irregular");
  endtask

  // thresholds the core may be applying
  logic [11:0] applied_texture [0:3];
  logic [7:0] applied_confidence [0:3];
  integer applied_count = 1;

  task automatic settle_thresholds(input logic [11:0] texture, input logic [7:0] confidence);
    applied_texture[0] = texture;
    applied_confidence[0] = confidence;
    applied_count = 1;
  endtask

  task automatic add_thresholds(input logic [11:0] texture, input logic [7:0] confidence);
    if (applied_count < 4) begin
      applied_texture[applied_count] = texture;
      applied_confidence[applied_count] = confidence;
      applied_count = applied_count + 1;
    end else begin
      applied_texture[3] = texture;
      applied_confidence[3] = confidence;
    end
  endtask

  function automatic bit flags_match(input logic [23:0] got, input logic [23:0] expected, input integer variance);
    integer k;
    for (k = 0; k < applied_count; k = k + 1) begin
      if (got[21] == (variance < (integer'(applied_texture[k]) << 8))
          && got[22] == (expected[19:12] < applied_confidence[k])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // register model of the host
  logic model_enable = 1'b0;
  logic [11:0] model_texture = TEXTURE_RESET;
  logic [7:0] model_confidence = CONFIDENCE_RESET;

  // scoreboard
  integer board_cycle [0:BOARD_DEPTH-1];
  logic [23:0] board_expected [0:BOARD_DEPTH-1];
  integer board_check [0:BOARD_DEPTH-1];
  integer board_variance [0:BOARD_DEPTH-1];
  integer board_column [0:BOARD_DEPTH-1];
  string board_case [0:BOARD_DEPTH-1];

  integer cycle = 0;
  integer transfers = 0;
  integer results = 0;
  integer core_columns = 0;
  integer core_results = 0;
  integer core_overruns = 0;
  integer latency_max = 0;
  integer last_transfer_cycle = -1;
  integer phase_cycle = -1;
  bit valid_held = 1'b0;
  bit full_rate = 1'b0;
  bit first_edge_after_core_reset = 1'b0;
  bit recovery_known = 1'b0;
  integer core_reset_epoch = 0;
  integer cfg_reset_epoch = 0;
  event column_taken;

  // column source
  integer source_kind = SOURCE_IDLE;
  integer source_index = 0;
  integer source_end = 0;
  integer valid_mode = VALID_ALWAYS;
  integer ready_mode = READY_ALWAYS;
  integer ready_low_percent = 30;
  bit garbage = 1'b0;
  integer burst_left = 0;
  bit burst_on = 1'b1;
  logic [33:0] offered = 34'd0;
  integer offered_source = SOURCE_IDLE;
  integer offered_index = 0;

  function automatic logic [33:0] random_column(input bit with_starts);
    logic [31:0] word;
    logic [33:0] column;
    word = random_word();
    column = {2'b00, random_word()};
    if (with_starts) begin
      column[32] = word[5:0] == 6'd0;
      column[33] = column[32] && word[8:6] == 3'd0;
      if (word[15:9] == 7'd0) begin
        column[33] = 1'b1;
      end
    end
    return column;
  endfunction

  task automatic record_transfer();
    integer slot;
    slot = transfers % BOARD_DEPTH;
    if (transfers - results >= BOARD_DEPTH) begin
      fatal("scoreboard overflow");
    end
    if (last_transfer_cycle >= 0 && cycle - last_transfer_cycle < SLOT) begin
      error($sformatf("transfers %0d cycles apart, slot period is %0d", cycle - last_transfer_cycle, SLOT));
    end
    if (phase_cycle >= 0 && (cycle - phase_cycle) % SLOT != 0) begin
      error($sformatf("transfer off the slot phase (%0d cycles after the first transfer since reset)", cycle - phase_cycle));
    end
    if (full_rate && valid_held && last_transfer_cycle >= 0 && cycle - last_transfer_cycle > SLOT) begin
      error($sformatf("pix_valid held high but %0d cycles passed without a transfer", cycle - last_transfer_cycle));
    end
    if (phase_cycle < 0) begin
      phase_cycle = cycle;
    end
    if ({pix_stripe_start, pix_row_start, pix_left_new, pix_left_old, pix_right_new, pix_right_old} !== offered) begin
      fatal("bench drove a column other than the one it recorded");
    end
    board_cycle[slot] = cycle;
    board_expected[slot] = 24'd0;
    board_check[slot] = CHECK_NONE;
    board_variance[slot] = -1;
    board_column[slot] = -1;
    board_case[slot] = "random";
    if (offered_source == SOURCE_CASE) begin
      board_expected[slot] = case_results[offered_index];
      board_check[slot] = case_clean ? CHECK_TEXTURE : CHECK_EXACT;
      board_variance[slot] = case_variance[offered_index];
      board_column[slot] = offered_index;
      board_case[slot] = case_name;
      source_index = offered_index + 1;
    end else if (offered_source == SOURCE_DISCARD && recovery_known) begin
      board_expected[slot] = RESULT_DISCARDED;
      board_check[slot] = CHECK_EXACT;
      board_case[slot] = "recovery";
    end else if (offered_source == SOURCE_RANDOM && pix_row_start) begin
      recovery_known = 1'b0;
    end
    transfers = transfers + 1;
    core_columns = core_columns + 1;
    last_transfer_cycle = cycle;
    valid_held = 1'b1;
    -> column_taken;
  endtask

  task automatic check_result();
    integer slot;
    integer latency;
    logic [23:0] expected;
    bit good;
    if (results >= transfers) begin
      error($sformatf("res_valid with data %06h but no accepted column is outstanding", res_data));
      return;
    end
    slot = results % BOARD_DEPTH;
    latency = cycle - board_cycle[slot];
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (latency != LATENCY) begin
      error($sformatf("%s column %0d: result after %0d cycles, the latency is %0d",
                      board_case[slot], board_column[slot], latency, LATENCY));
    end
    if (results >= 3 && board_cycle[slot] - board_cycle[(results - 3) % BOARD_DEPTH] == 3 * SLOT
        && cycle - board_cycle[(results - 3) % BOARD_DEPTH] > LATENCY_LIMIT) begin
      error($sformatf("%s column %0d: window centre accepted %0d cycles before its result",
                      board_case[slot], board_column[slot], cycle - board_cycle[(results - 3) % BOARD_DEPTH]));
    end
    if (^res_data === 1'bx) begin
      error($sformatf("%s column %0d: res_data unknown (%06h)", board_case[slot], board_column[slot], res_data));
    end
    expected = board_expected[slot];
    good = 1'b1;
    if (board_check[slot] == CHECK_EXACT) begin
      good = res_data === expected;
    end else if (board_check[slot] == CHECK_TEXTURE) begin
      if (board_variance[slot] < 0 || expected[23] || expected[20]) begin
        good = res_data === expected;
      end else begin
        good = res_data[23] === expected[23] && res_data[20:0] === expected[20:0]
               && flags_match(res_data, expected, board_variance[slot]);
      end
    end
    if (!good) begin
      error($sformatf("%s column %0d: result %06h, expected %06h (texture %03h, confidence %02h, left variance %0d)",
                      board_case[slot], board_column[slot], res_data, expected,
                      applied_texture[0], applied_confidence[0], board_variance[slot]));
    end
    if (!res_ready) begin
      core_overruns = core_overruns + 1;
    end
    results = results + 1;
    core_results = core_results + 1;
  endtask

  // core clock domain: sample at the edge, drive just after it
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (bench_live) begin
      if (!rst_core_n) begin
        if (pix_ready !== 1'b0 || res_valid !== 1'b0) begin
          error($sformatf("pix_ready %b res_valid %b while rst_core_n is low", pix_ready, res_valid));
        end
      end else begin
        if (pix_ready === 1'bx || res_valid === 1'bx) begin
          error("pix_ready or res_valid unknown");
        end
        if (first_edge_after_core_reset && pix_ready) begin
          error("pix_ready high in the first cycle after rst_core_n release");
        end
        first_edge_after_core_reset = 1'b0;
        if (pix_valid && pix_ready === 1'b1) begin
          record_transfer();
        end else if (!pix_valid) begin
          valid_held = 1'b0;
        end
        if (res_valid === 1'b1) begin
          check_result();
        end
      end
    end

    #(DRIVE_NS);
    drive_column();
    drive_ready();
  end

  task automatic drive_column();
    bit offer;
    bit available;
    available = (source_kind == SOURCE_CASE && source_index < source_end)
                || source_kind == SOURCE_RANDOM || source_kind == SOURCE_DISCARD;
    if (valid_mode == VALID_BURSTS) begin
      if (burst_left <= 0) begin
        burst_on = !burst_on;
        burst_left = burst_on ? random_range(1, 24) : random_range(1, 9);
        if (!burst_on && random_range(0, 15) == 0) begin
          burst_left = random_range(20, 60);
        end
      end
      burst_left = burst_left - 1;
      offer = available && burst_on;
    end else begin
      offer = available;
    end
    if (offer) begin
      offered_source = source_kind;
      offered_index = source_index;
      if (source_kind == SOURCE_CASE) begin
        offered = case_columns[source_index];
      end else begin
        offered = random_column(source_kind == SOURCE_RANDOM);
      end
    end
    if (garbage && (!offer || pix_ready !== 1'b1)) begin
      // the pins are only read in a transfer cycle, so anything may stand here
      offered_source = SOURCE_IDLE;
      pix_valid <= pix_ready !== 1'b1 ? random_word() % 2 == 0 : 1'b0;
      {pix_stripe_start, pix_row_start, pix_left_new, pix_left_old, pix_right_new, pix_right_old} <= {random_word(), random_word()};
    end else begin
      pix_valid <= offer;
      {pix_stripe_start, pix_row_start, pix_left_new, pix_left_old, pix_right_new, pix_right_old} <= offered;
    end
  endtask

  task automatic drive_ready();
    if (ready_mode == READY_RANDOM) begin
      res_ready <= random_range(0, 99) >= ready_low_percent;
    end else begin
      res_ready <= 1'b1;
    end
  endtask

  // register clock domain checks
  integer cfg_cycle = 0;
  logic previous_ack = 1'b0;
  logic previous_req = 1'b0;
  logic previous_write = 1'b0;
  logic [31:0] previous_rdata = 32'd0;
  bit cfg_quiet = 1'b1;

  // core reset seen at the last two cfg_clk edges. A fall within 50 ps of an edge is not counted,
  // because its order against the edge is arbitrary
  real core_fall_time = -1000.0;
  bit core_low_edge = 1'b0;
  bit core_low_edge_before = 1'b0;

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
  end

  function automatic bit needs_core(input bit write, input logic [7:0] address);
    return address == STATUS || (!write && (address == COLUMN_COUNT || address == RESULT_COUNT || address == OVERRUN_COUNT));
  endfunction

  always @(posedge cfg_clk) begin
    cfg_cycle = cfg_cycle + 1;
    if (bench_live) begin
      if (!rst_cfg_n) begin
        if (reg_ack !== 1'b0) begin
          error("reg_ack high while rst_cfg_n is low");
        end
        cfg_quiet = 1'b1;
      end else begin
        if (reg_ack === 1'bx) begin
          error("reg_ack unknown");
        end else if (!cfg_quiet) begin
          if (reg_ack && !previous_ack && !previous_req) begin
            error("reg_ack rose with no request");
          end
          if (!reg_ack && previous_ack && previous_req && reg_req) begin
            error("reg_ack fell while reg_req was held");
          end
          if (reg_ack && previous_ack && previous_req && reg_req && !previous_write && reg_rdata !== previous_rdata) begin
            error($sformatf("reg_rdata moved from %08h to %08h while reg_ack was high", previous_rdata, reg_rdata));
          end

          // the acknowledge flop was set at the previous edge. A configuration write needs the core
          // out of reset at that edge, and an access that the core serves at the edge before it
          if (reg_ack && !previous_ack && reg_req) begin
            if (reg_write && is_config(reg_addr) && core_low_edge) begin
              error($sformatf("write of %02h acknowledged at a cfg_clk edge where rst_core_n was low", reg_addr));
            end
            if (needs_core(reg_write, reg_addr) && core_low_edge_before) begin
              error($sformatf("access to %02h (write %b) acknowledged although rst_core_n was low a cfg_clk cycle before",
                              reg_addr, reg_write));
            end
          end
        end
        cfg_quiet = 1'b0;
      end
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    previous_write = reg_write;
    previous_rdata = reg_rdata;
    core_low_edge_before = core_low_edge;
    core_low_edge = !rst_core_n && $realtime - core_fall_time > 0.05;
  end

  // register host
  integer access_raise_columns = 0;
  integer access_raise_results = 0;
  integer access_raise_overruns = 0;
  integer access_ack_columns = 0;
  integer access_ack_results = 0;
  integer access_ack_overruns = 0;
  integer access_wait = 0;
  real access_raise_time = 0.0;
  real access_ack_time = 0.0;
  real access_end_time = 0.0;
  integer access_core_epoch = 0;
  real cfg_release_time = -1000.0;
  bit host_busy = 1'b0;

  function automatic bit is_config(input logic [7:0] address);
    return address == CONTROL || address == TEXTURE || address == CONFIDENCE;
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 input bit at_once, output logic [31:0] value, output bit completed);
    integer epoch;
    integer waited;
    completed = 1'b0;
    value = 32'd0;
    epoch = cfg_reset_epoch;
    waited = 0;
    while (host_busy) begin
      @(posedge cfg_clk);
    end
    host_busy = 1'b1;
    if (!at_once) begin
      while (!rst_cfg_n || reg_ack !== 1'b0) begin
        @(posedge cfg_clk);
        waited = waited + 1;
        if (waited > TIMEOUT_CFG_CYCLES) begin
          fatal("register port: reg_ack never fell");
        end
      end
      @(posedge cfg_clk);
      #(0.3);
    end
    if (epoch != cfg_reset_epoch || !rst_cfg_n) begin
      host_busy = 1'b0;
      return;
    end

    // four-phase handshake
    if (write && is_config(address)) begin
      if (address == CONTROL) begin
        model_enable = data[0];
      end else if (address == TEXTURE) begin
        model_texture = data[11:0];
      end else begin
        model_confidence = data[7:0];
      end
      add_thresholds(model_texture, model_confidence);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_raise_columns = core_columns;
    access_raise_results = core_results;
    access_raise_overruns = core_overruns;
    access_raise_time = $realtime;
    access_core_epoch = core_reset_epoch;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (epoch != cfg_reset_epoch) begin
        host_busy = 1'b0;
        return;
      end
      if (waited > TIMEOUT_CFG_CYCLES) begin
        fatal($sformatf("register port: no reg_ack for %s of address %02h", write ? "write" : "read", address));
      end
    end while (reg_ack !== 1'b1);
    access_wait = waited;
    access_ack_time = $realtime;
    access_ack_columns = core_columns;
    access_ack_results = core_results;
    access_ack_overruns = core_overruns;
    value = reg_rdata;
    #(0.3);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (epoch != cfg_reset_epoch) begin
        host_busy = 1'b0;
        return;
      end
      if (waited > TIMEOUT_CFG_CYCLES) begin
        fatal("register port: reg_ack held after reg_req fell");
      end
    end while (reg_ack !== 1'b0);
    access_end_time = $realtime;
    completed = 1'b1;
    host_busy = 1'b0;
    if (write && is_config(address)) begin
      settle_thresholds(model_texture, model_confidence);
    end
    // the port's own reset synchronizer adds two cycles right after rst_cfg_n rises
    if (!write && is_config(address)
        && access_wait > (access_raise_time < cfg_release_time + 3.0 * CFG_PERIOD_NS ? 6 : 4)) begin
      error($sformatf("read of address %02h answered after %0d cfg_clk cycles", address, access_wait));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    bit completed;
    integer tries;
    tries = 0;
    do begin
      register_access(1'b1, address, data, 1'b0, value, completed);
      tries = tries + 1;
      if (tries > 8) begin
        fatal("register write abandoned eight times");
      end
    end while (!completed);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit completed;
    integer tries;
    tries = 0;
    do begin
      register_access(1'b0, address, 32'd0, 1'b0, value, completed);
      tries = tries + 1;
      if (tries > 8) begin
        fatal("register read abandoned eight times");
      end
    end while (!completed);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s: address %02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  // the counters must lie between their values at the request and at the acknowledge
  task automatic check_moving_counter(input logic [7:0] address, input logic [31:0] value, inout logic [31:0] previous);
    integer low;
    integer high;
    if (address == COLUMN_COUNT) begin
      low = access_raise_columns;
      high = access_ack_columns;
    end else if (address == RESULT_COUNT) begin
      low = access_raise_results;
      high = access_ack_results;
    end else begin
      low = access_raise_overruns;
      high = access_ack_overruns;
    end
    if (access_core_epoch != core_reset_epoch) begin
      return;
    end
    if (integer'(value) < low || integer'(value) > high) begin
      error($sformatf("address %02h read %0d while the bench counted %0d to %0d in the read window", address, value, low, high));
    end
    if (value < previous) begin
      error($sformatf("address %02h went back from %0d to %0d", address, previous, value));
    end
    previous = value;
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    read_register(COLUMN_COUNT, value);
    if (integer'(value) != core_columns) begin
      error($sformatf("%s: COLUMN_COUNT %0d, the bench counted %0d", what, value, core_columns));
    end
    read_register(RESULT_COUNT, value);
    if (integer'(value) != core_results) begin
      error($sformatf("%s: RESULT_COUNT %0d, the bench counted %0d", what, value, core_results));
    end
    read_register(OVERRUN_COUNT, value);
    if (integer'(value) != core_overruns) begin
      error($sformatf("%s: OVERRUN_COUNT %0d, the bench counted %0d", what, value, core_overruns));
    end
  endtask

  // resets
  task automatic core_reset_begin();
    bit ready_before;
    bit result_before;
    ready_before = pix_ready;
    result_before = res_valid;
    rst_core_n = 1'b0;
    core_reset_epoch = core_reset_epoch + 1;
    results = transfers;
    core_columns = 0;
    core_results = 0;
    core_overruns = 0;
    recovery_known = 1'b1;
    last_transfer_cycle = -1;
    phase_cycle = -1;
    $display("rst_core_n asserted at %0.3f ns with pix_valid %b pix_ready %b res_valid %b reg_req %b reg_ack %b",
             $realtime, pix_valid, ready_before, result_before, reg_req, reg_ack);
    #(SETTLE_NS);
    if (pix_ready !== 1'b0 || res_valid !== 1'b0) begin
      error($sformatf("rst_core_n asserted: pix_ready %b res_valid %b (were %b %b) with no clock edge",
                      pix_ready, res_valid, ready_before, result_before));
    end
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    first_edge_after_core_reset = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_reset_begin();
    #(RESET_NS - SETTLE_NS);
    core_reset_end();
  endtask

  task automatic cfg_reset_begin();
    bit ack_before;
    ack_before = reg_ack;
    rst_cfg_n = 1'b0;
    reg_req = 1'b0;
    cfg_reset_epoch = cfg_reset_epoch + 1;
    model_enable = 1'b0;
    model_texture = TEXTURE_RESET;
    model_confidence = CONFIDENCE_RESET;
    add_thresholds(TEXTURE_RESET, CONFIDENCE_RESET);
    $display("rst_cfg_n asserted at %0.3f ns with reg_ack %b", $realtime, ack_before);
    #(SETTLE_NS);
    if (reg_ack !== 1'b0) begin
      error($sformatf("rst_cfg_n asserted: reg_ack %b (was %b) with no clock edge", reg_ack, ack_before));
    end
  endtask

  task automatic cfg_reset_end();
    rst_cfg_n = 1'b1;
    cfg_release_time = $realtime;
  endtask

  task automatic pulse_cfg_reset();
    cfg_reset_begin();
    #(RESET_NS - SETTLE_NS);
    cfg_reset_end();
  endtask

  // both resets, each of the minimum length, the second starting up to 30 ns after the first
  task automatic pulse_both_resets(input real stagger_ns, input bit core_first);
    fork
      begin
        if (!core_first) begin
          #(stagger_ns);
        end
        pulse_core_reset();
      end
      begin
        if (core_first) begin
          #(stagger_ns);
        end
        pulse_cfg_reset();
      end
    join
  endtask

  task automatic expect_full_rate();
    valid_held = 1'b0;
    full_rate = 1'b1;
  endtask

  task automatic wait_core_cycles(input integer count);
    repeat (count) @(posedge clk_core);
  endtask

  // wait until every column of the case has been taken
  task automatic wait_source_done(input integer limit_cycles);
    integer start;
    start = cycle;
    while (source_index < source_end) begin
      @(posedge clk_core);
      if (cycle - start > limit_cycles) begin
        fatal($sformatf("%s: only %0d of %0d columns taken in %0d cycles", case_name, source_index, source_end, limit_cycles));
      end
    end
  endtask

  task automatic drain();
    integer start;
    start = cycle;
    while (results < transfers || cycle - last_transfer_cycle <= LATENCY + 4) begin
      @(posedge clk_core);
      if (cycle - start > 4 * LATENCY + 200) begin
        error($sformatf("%0d results missing", transfers - results));
        results = transfers;
        return;
      end
    end
  endtask

  task automatic stop_source();
    source_kind = SOURCE_IDLE;
    @(posedge clk_core);
    #(DRIVE_NS + 0.01);
  endtask

  task automatic start_case(input integer first, input integer last);
    source_index = first;
    source_end = last;
    source_kind = SOURCE_CASE;
  endtask

  task automatic configure(input logic [11:0] texture, input logic [7:0] confidence);
    write_register(TEXTURE, {20'd0, texture});
    write_register(CONFIDENCE, {24'd0, confidence});
    write_register(CONTROL, 32'd1);
  endtask

  // the first columns of the case that give complete windows
  function automatic integer rows_end(input integer rows);
    integer limit;
    limit = rows * 512 + 64;
    return limit < case_length ? limit : case_length;
  endfunction

  // a texture threshold near the median left variance of the first columns
  function automatic logic [11:0] splitting_texture(input integer last);
    integer total;
    integer below;
    integer low;
    integer high;
    integer middle;
    low = 1;
    high = 4095;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      total = 0;
      below = 0;
      for (integer i = 0; i < last; i = i + 1) begin
        if (case_variance[i] >= 0) begin
          total = total + 1;
          if (case_variance[i] < (middle << 8)) begin
            below = below + 1;
          end
        end
      end
      if (2 * below < total) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return high[11:0];
  endfunction

  function automatic integer texture_flips(input integer last, input logic [11:0] first, input logic [11:0] second);
    integer flips;
    flips = 0;
    for (integer i = 0; i < last; i = i + 1) begin
      if (case_variance[i] >= 0
          && (case_variance[i] < (integer'(first) << 8)) != (case_variance[i] < (integer'(second) << 8))) begin
        flips = flips + 1;
      end
    end
    return flips;
  endfunction

  // runs
  task automatic run_workload();
    integer first_cycle;
    integer taken;
    real rate;
    load_case("workload");
    configure(case_texture, case_confidence);
    expect_full_rate();
    start_case(0, case_length);
    @(column_taken);
    first_cycle = last_transfer_cycle;
    taken = transfers;
    wait_source_done(4 * SLOT * case_length);
    taken = transfers - taken + 1;
    rate = taken * 1000.0 / ((last_transfer_cycle - first_cycle + SLOT) * core_period_ns());
    stop_source();
    full_rate = 1'b0;
    drain();
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "after the workload");
    check_counters("after the workload");
    $display("FIGURE mpx_per_s %0.1f", rate);
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    logic [31:0] previous;
    load_case("workload");
    configure(case_texture, case_confidence);
    valid_mode = VALID_BURSTS;
    garbage = 1'b1;
    start_case(0, case_length);
    previous = 32'd0;
    while (source_index < source_end) begin
      read_register(COLUMN_COUNT, value);
      check_moving_counter(COLUMN_COUNT, value, previous);
      wait_core_cycles(random_range(20, 400));
    end
    stop_source();
    drain();
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "after the stalls");
    check_counters("after the stalls");
  endtask

  task automatic run_overrun();
    logic [31:0] value;
    logic [31:0] previous_count;
    logic [31:0] previous_results;
    integer half;
    load_case("workload");
    configure(case_texture, case_confidence);
    half = case_length / 2;
    ready_mode = READY_RANDOM;
    ready_low_percent = 35;
    valid_mode = VALID_BURSTS;
    start_case(0, half);
    previous_count = 32'd0;
    previous_results = 32'd0;
    while (source_index < source_end) begin
      read_register(OVERRUN_COUNT, value);
      check_moving_counter(OVERRUN_COUNT, value, previous_count);
      read_register(RESULT_COUNT, value);
      check_moving_counter(RESULT_COUNT, value, previous_results);
    end
    stop_source();
    drain();
    ready_mode = READY_ALWAYS;
    wait_core_cycles(4);
    if (core_overruns == 0) begin
      error("no result met res_ready low");
    end
    check_counters("after results met res_ready low");
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | 32'h1, "overrun set");

    // framing bit only, then the overrun bit
    write_register(STATUS, 32'h2);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | 32'h1, "overrun kept by a write to the framing bit");
    write_register(STATUS, 32'hFFFF_FFFD);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "overrun cleared");
    check_counters("counters kept by the clear");

    // second half, the sticky bit sets again
    ready_mode = READY_RANDOM;
    ready_low_percent = 10;
    valid_mode = VALID_ALWAYS;
    start_case(half, case_length);
    wait_source_done(8 * SLOT * case_length);
    stop_source();
    drain();
    ready_mode = READY_ALWAYS;
    wait_core_cycles(4);
    check_counters("after the second half");
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | (core_overruns > 0 ? 32'h1 : 32'h0), "overrun set again");
  endtask

  task automatic run_framing();
    load_case("framing");
    configure(case_texture, case_confidence);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "before the framing case");
    expect_full_rate();
    start_case(0, case_length);
    wait_source_done(4 * SLOT * case_length);
    stop_source();
    full_rate = 1'b0;
    drain();
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | 32'h2, "framing error seen");
    write_register(STATUS, 32'h1);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | 32'h2, "framing kept by a write to the overrun bit");
    write_register(STATUS, 32'h2);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "framing cleared");
    check_counters("after the framing case");
  endtask

  task automatic run_directed();
    string names [0:1];
    names[0] = "directed";
    names[1] = "flat";
    for (integer n = 0; n < 2; n = n + 1) begin
      load_case(names[n]);
      configure(case_texture, case_confidence);
      expect_full_rate();
      start_case(0, case_length);
      wait_source_done(4 * SLOT * case_length);
      stop_source();
      full_rate = 1'b0;
      drain();
    end
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "after the directed cases");
    check_counters("after the directed cases");
  endtask

  // misaligned and unmapped addresses read 0 and ignore writes
  task automatic unmapped_accesses(input logic [31:0] data);
    logic [7:0] address;
    for (integer a = 0; a < 256; a = a + 1) begin
      address = a[7:0];
      if (address[1:0] != 2'b00 || !(address == CONTROL || address == TEXTURE || address == CONFIDENCE
          || address == STATUS || address == COLUMN_COUNT || address == RESULT_COUNT || address == OVERRUN_COUNT)) begin
        if (address < 8'h24 || address[4:0] == 5'h0C || address == 8'hFC) begin
          expect_register(address, 32'hFFFF_FFFF, 32'd0, "unmapped address");
          write_register(address, address < 8'h04 ? {31'd0, !model_enable} : data);
        end
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous [0:2];
    logic [31:0] data;
    integer last;
    integer stopped;

    // reset values and unmapped addresses
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after reset");
    expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, TEXTURE_RESET}, "TEXTURE after reset");
    expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, CONFIDENCE_RESET}, "CONFIDENCE after reset");
    expect_register(STATUS, 32'hFFFF_FFFB, 32'd0, "STATUS after reset");
    check_counters("after reset");
    unmapped_accesses(32'hFFFF_FFFF);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after unmapped writes");
    expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, TEXTURE_RESET}, "TEXTURE after unmapped writes");
    expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, CONFIDENCE_RESET}, "CONFIDENCE after unmapped writes");
    expect_register(STATUS, 32'hFFFF_FFFB, 32'd0, "STATUS after unmapped writes");

    // read-back, unused bits read as zero
    write_register(TEXTURE, 32'hFFFF_FFFF);
    expect_register(TEXTURE, 32'hFFFF_FFFF, 32'h0000_0FFF, "TEXTURE all ones");
    write_register(CONFIDENCE, 32'hFFFF_FFFF);
    expect_register(CONFIDENCE, 32'hFFFF_FFFF, 32'h0000_00FF, "CONFIDENCE all ones");
    write_register(CONTROL, 32'hFFFF_FFFE);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL with enable clear");
    for (integer k = 0; k < 6; k = k + 1) begin
      data = random_word();
      write_register(TEXTURE, data);
      write_register(CONFIDENCE, ~data);
      expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, data[11:0]}, "TEXTURE read-back");
      expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, ~data[7:0]}, "CONFIDENCE read-back");
    end
    for (integer k = 0; k < 12; k = k + 1) begin
      write_register(TEXTURE, 32'd1 << k);
      expect_register(TEXTURE, 32'hFFFF_FFFF, 32'd1 << k, "TEXTURE walking one");
    end
    for (integer k = 0; k < 8; k = k + 1) begin
      write_register(CONFIDENCE, ~(32'd1 << k));
      expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, ~(8'd1 << k)}, "CONFIDENCE walking zero");
    end
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(COLUMN_COUNT, 32'hFFFF_FFFF);
    write_register(RESULT_COUNT, 32'hFFFF_FFFF);
    write_register(OVERRUN_COUNT, 32'hFFFF_FFFF);
    check_counters("after writes to the counters");

    // traffic with the counters read while they move
    load_case("workload");
    configure(case_texture, case_confidence);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "configuration loaded");
    write_register(STATUS, STATUS_LOADED);
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "loaded bit is read only");
    last = rows_end(8);
    valid_mode = VALID_BURSTS;
    ready_mode = READY_RANDOM;
    ready_low_percent = 5;
    start_case(0, last / 2);
    previous[0] = 32'd0;
    previous[1] = 32'd0;
    previous[2] = 32'd0;
    while (source_index < source_end) begin
      read_register(COLUMN_COUNT, value);
      check_moving_counter(COLUMN_COUNT, value, previous[0]);
      read_register(RESULT_COUNT, value);
      check_moving_counter(RESULT_COUNT, value, previous[1]);
      read_register(OVERRUN_COUNT, value);
      check_moving_counter(OVERRUN_COUNT, value, previous[2]);
    end

    // enable off in mid-stream stops the transfers
    source_end = last;
    valid_mode = VALID_ALWAYS;
    wait_core_cycles(100);
    write_register(CONTROL, 32'd0);
    stopped = transfers;
    wait_core_cycles(300);
    if (transfers != stopped) begin
      error($sformatf("%0d columns taken after CONTROL.enable was cleared", transfers - stopped));
    end
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL cleared");

    // a new texture threshold while results are in flight
    write_register(TEXTURE, {20'd0, splitting_texture(last)});
    write_register(CONTROL, 32'd1);
    wait_core_cycles(random_range(200, 600));
    write_register(TEXTURE, {20'd0, case_texture});
    write_register(CONFIDENCE, 32'd0);
    wait_core_cycles(random_range(100, 300));
    write_register(CONFIDENCE, 32'hFF);
    wait_source_done(8 * SLOT * case_length);
    stop_source();
    drain();
    ready_mode = READY_ALWAYS;
    wait_core_cycles(4);
    check_counters("after the register traffic");
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | (core_overruns > 0 ? 32'h1 : 32'h0), "after the register traffic");

    // again with every register away from zero
    if (core_overruns == 0) begin
      error("no result met res_ready low in the register traffic");
    end
    unmapped_accesses(32'hFFFF_FFFF);
    expect_register(CONTROL, 32'hFFFF_FFFF, 32'd1, "CONTROL after unmapped writes");
    expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, model_texture}, "TEXTURE after unmapped writes");
    expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, model_confidence}, "CONFIDENCE after unmapped writes");
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED | 32'h1, "STATUS after unmapped writes");
    check_counters("after unmapped writes");
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] previous;
    bit completed;
    load_case("core_reset");
    if (case_reset_after < 0 || case_reset_after + 1 >= case_length) begin
      fatal("case core_reset has no reset point");
    end
    configure(case_texture, case_confidence);
    start_case(0, case_length);
    while (source_index <= case_reset_after) begin
      @(column_taken);
    end

    // the next slot, where pix_ready is high again
    @(posedge clk_core);
    #(core_period_ns() * random_fraction());
    if (pix_ready !== 1'b1 || pix_valid !== 1'b1) begin
      error($sformatf("core reset point: pix_ready %b pix_valid %b, expected both high", pix_ready, pix_valid));
    end
    core_reset_begin();
    #(RESET_NS - SETTLE_NS);
    core_reset_end();

    // an access in the first cfg_clk cycle after release
    #(0.3);
    register_access(1'b0, STATUS, 32'd0, 1'b1, value, completed);
    if (!completed || value[1:0] != 2'b00) begin
      error($sformatf("STATUS read right after the core reset: completed %b value %08h", completed, value));
    end
    previous = 32'd0;
    read_register(COLUMN_COUNT, value);
    check_moving_counter(COLUMN_COUNT, value, previous);
    wait_source_done(4 * SLOT * case_length);
    stop_source();
    drain();
    expect_register(STATUS, 32'hFFFF_FFFF, STATUS_LOADED, "framing bit clear after the core reset");
    check_counters("after the core reset case");
  endtask

  task automatic run_cfg_reset();
    logic [31:0] value;
    bit completed;
    integer held;
    integer mark;
    integer start;
    load_case("workload");
    configure(case_texture, case_confidence);
    expect_full_rate();
    start_case(0, case_length);

    for (integer round = 0; round < 2; round = round + 1) begin
      wait_core_cycles(random_range(600, 1400));
      fork
        begin
          register_access(round == 0 ? 1'b0 : 1'b1, round == 0 ? TEXTURE : CONFIDENCE,
                          {24'd0, case_confidence}, 1'b0, value, completed);
        end
        begin
          // the first round hits the held acknowledge, the second a pending request
          if (round == 0) begin
            while (reg_ack !== 1'b1) begin
              @(posedge cfg_clk);
            end
          end else begin
            while (reg_req !== 1'b1) begin
              @(posedge cfg_clk);
            end
            repeat (random_range(0, 2)) @(posedge cfg_clk);
          end
          #(CFG_PERIOD_NS * random_fraction());
          full_rate = 1'b0;
          cfg_reset_begin();
          #(RESET_NS - SETTLE_NS);
          cfg_reset_end();
        end
      join

      // taken normally in the first cycle after release
      #(0.3);
      register_access(1'b0, CONTROL, 32'd0, 1'b1, value, completed);
      if (!completed || value != 32'd0) begin
        error($sformatf("CONTROL read right after the register port reset: completed %b value %08h", completed, value));
      end
      expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, TEXTURE_RESET}, "TEXTURE after the register port reset");
      expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, CONFIDENCE_RESET}, "CONFIDENCE after the register port reset");

      // the core stops once the reset values arrive
      held = 0;
      mark = transfers;
      start = cycle;
      while (held < 400) begin
        @(posedge clk_core);
        held = held + 1;
        if (transfers != mark) begin
          mark = transfers;
          held = 0;
        end
        if (cycle - start > 3000) begin
          error("columns still taken 3000 cycles after the register port reset");
          break;
        end
      end
      if (source_index >= source_end) begin
        error("the case ran out before the core stopped");
      end
      configure(case_texture, case_confidence);
      expect_full_rate();
    end
    wait_source_done(4 * SLOT * case_length);
    stop_source();
    full_rate = 1'b0;
    drain();
    check_counters("after the register port resets");
  endtask

  // leave a snapshot in the core that matches neither allowed outcome of the swept read
  task automatic prime_snapshot(input logic [7:0] address, input logic [31:0] value_before);
    logic [7:0] candidate [0:3];
    logic [31:0] known;
    logic [31:0] mask;
    candidate[0] = STATUS;
    candidate[1] = COLUMN_COUNT;
    candidate[2] = OVERRUN_COUNT;
    candidate[3] = RESULT_COUNT;
    mask = address == STATUS ? 32'h3 : 32'hFFFF_FFFF;
    for (integer c = 0; c < 4; c = c + 1) begin
      known = candidate[c] == STATUS ? STATUS_LOADED | {31'd0, core_overruns > 0}
              : candidate[c] == COLUMN_COUNT ? core_columns
              : candidate[c] == RESULT_COUNT ? core_results : core_overruns;
      if (candidate[c] != address && (known & mask) != 32'd0 && (known & mask) != (value_before & mask)) begin
        expect_register(candidate[c], 32'hFFFF_FFFF, known, "read ahead of the sweep point");
        return;
      end
    end
  endtask

  // the read sweep meets a core reset in every core cycle of the transfer
  task automatic sweep_point(input bit write, input logic [7:0] address, input logic [31:0] data, input integer offset_cycles);
    logic [31:0] value_before;
    logic [31:0] value;
    bit completed;
    bit ack_early;
    bit ack_late;
    real asserted;
    integer columns;

    // columns in recovery, one result against res_ready low
    columns = 1 + offset_cycles % 5;
    source_kind = SOURCE_DISCARD;
    ready_mode = READY_RANDOM;
    ready_low_percent = 50;
    while (core_columns < columns) begin
      @(column_taken);
    end
    stop_source();
    drain();
    ready_mode = READY_ALWAYS;
    wait_core_cycles(3);
    value_before = address == COLUMN_COUNT ? core_columns : address == RESULT_COUNT ? core_results
             : address == OVERRUN_COUNT ? core_overruns : {30'd0, core_overruns > 0};
    if (address == STATUS && write) begin
      value_before = 32'd0;
    end

    // a read that the core serves as a configuration transfer returns the old snapshot
    if (!write) begin
      prime_snapshot(address, value_before);
    end

    asserted = 0.0;
    fork
      register_access(write, address, data, 1'b0, value, completed);
      begin
        while (reg_req !== 1'b1) begin
          #(0.1);
        end
        #((offset_cycles + random_fraction()) * core_period_ns());
        asserted = $realtime;
        pulse_core_reset();
      end
    join
    ack_early = access_ack_time < asserted + RESET_NS;

    // a reset that comes before the port has registered the request leaves nothing to complete
    ack_late = asserted - access_raise_time < CFG_PERIOD_NS - 0.5;
    if (!completed) begin
      error($sformatf("access to %02h with a core reset %0d cycles in did not complete", address, offset_cycles));
    end else if (!write) begin
      if (address == STATUS) begin
        value = value & 32'h3;
      end
      if ((ack_late && value !== 32'd0) || (!ack_late && value !== value_before && (ack_early || value !== 32'd0))) begin
        error($sformatf("read of %02h, rst_core_n low %0.1f ns after reg_req rose: %08h, before the reset %08h (reg_ack %0.1f ns after reg_req, release at %0.1f ns)",
                        address, asserted - access_raise_time, value, value_before, access_ack_time - access_raise_time,
                        asserted + RESET_NS - access_raise_time));
      end
    end else if (address == TEXTURE) begin
      expect_register(TEXTURE, 32'hFFFF_FFFF, data, "TEXTURE written across a core reset");
    end else begin
      expect_register(STATUS, 32'h3, 32'd0, "STATUS cleared across a core reset");
    end
  endtask

  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [7:0] order [0:3];
    bit completed;
    real duration;
    integer span;
    integer last;
    logic [11:0] final_texture;
    load_case("workload");
    configure(case_texture, case_confidence);
    order[0] = STATUS;
    order[1] = COLUMN_COUNT;
    order[2] = RESULT_COUNT;
    order[3] = OVERRUN_COUNT;

    // held reset with no columns, then every status register from the first cycle after release
    for (integer round = 0; round < 4; round = round + 1) begin
      source_kind = SOURCE_RANDOM;
      valid_mode = VALID_BURSTS;
      ready_mode = READY_RANDOM;
      ready_low_percent = 20;
      wait_core_cycles(random_range(60, 300));
      stop_source();
      ready_mode = READY_ALWAYS;
      wait_core_cycles(random_range(40, 60));
      @(posedge clk_core);
      #(core_period_ns() * random_fraction());
      pulse_core_reset();
      #(0.3);
      register_access(1'b0, order[round], 32'd0, 1'b1, value, completed);
      if (!completed || (value & (order[round] == STATUS ? 32'h3 : 32'hFFFF_FFFF)) != 32'd0) begin
        error($sformatf("address %02h read from the first cycle after a core reset: %08h", order[round], value));
      end
      for (integer k = 1; k < 4; k = k + 1) begin
        expect_register(order[(round + k) % 4], order[(round + k) % 4] == STATUS ? 32'h3 : 32'hFFFF_FFFF, 32'd0,
                        "status register after a core reset");
      end
    end
    valid_mode = VALID_ALWAYS;

    // the length of one read in core cycles
    read_register(COLUMN_COUNT, value);
    duration = access_end_time - access_raise_time;
    span = $rtoi(duration / core_period_ns()) + 4;
    $display("a status read takes %0.1f ns, %0d core cycles are swept", duration, span);

    for (integer k = 0; k < span; k = k + 1) begin
      sweep_point(1'b0, order[k % 4], 32'd0, k);
    end
    final_texture = splitting_texture(rows_end(7));
    $display("texture threshold %03h after the sweep changes the flag of %0d windows against the reset value",
             final_texture, texture_flips(rows_end(7), final_texture, TEXTURE_RESET));
    for (integer k = 0; k < span; k = k + 1) begin
      if (k % 2 == 0 || k == span - 1) begin
        sweep_point(1'b1, TEXTURE, k == span - 1 ? {20'd0, final_texture} : random_word() & 32'hFFF, k);
      end else begin
        sweep_point(1'b1, STATUS, 32'h3, k);
      end
    end

    // the core applies what reads back
    expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, final_texture}, "TEXTURE after the sweep");
    last = rows_end(7);
    expect_full_rate();
    start_case(0, last);
    wait_source_done(4 * SLOT * last);
    stop_source();
    full_rate = 1'b0;
    drain();
  endtask

  // random register traffic beside the columns
  bit chatter_on = 1'b0;
  bit chatter_running = 1'b0;

  task automatic chatter();
    logic [31:0] value;
    logic [7:0] address;
    bit completed;
    chatter_running = 1'b1;
    while (chatter_on) begin
      address = {random_word() % 8, 2'b00};
      if (random_range(0, 9) == 0) begin
        address = random_word();
      end
      if (random_range(0, 3) == 0 && (address == TEXTURE || address == CONFIDENCE || address == STATUS || !is_config(address))) begin
        register_access(1'b1, address, random_word(), 1'b0, value, completed);
      end else begin
        register_access(1'b0, address, 32'd0, 1'b0, value, completed);
      end
      repeat (random_range(0, 3)) @(posedge cfg_clk);
    end
    chatter_running = 1'b0;
  endtask

  task automatic run_reset_random();
    logic [31:0] value;
    bit completed;
    integer kind;
    integer mark;
    integer last;
    load_case("workload");
    configure(case_texture, case_confidence);
    for (integer round = 0; round < 6; round = round + 1) begin
      kind = round % 3;

      // random start state
      source_kind = SOURCE_RANDOM;
      valid_mode = VALID_BURSTS;
      garbage = 1'b1;
      ready_mode = READY_RANDOM;
      ready_low_percent = 15;
      chatter_on = 1'b1;
      fork
        chatter();
      join_none
      wait_core_cycles(random_range(150, 500));
      #(core_period_ns() * random_fraction());
      if (kind == 0) begin
        pulse_core_reset();
      end else if (kind == 1) begin
        pulse_cfg_reset();
      end else begin
        pulse_both_resets(random_range(0, 30) * 1.0 + random_fraction(), random_word() % 2 == 0);
      end
      mark = transfers;
      chatter_on = 1'b0;
      wait (!chatter_running);

      // first access after release
      register_access(1'b0, CONTROL, 32'd0, 1'b1, value, completed);
      if (completed && value != {31'd0, model_enable}) begin
        error($sformatf("CONTROL reads %08h after reset kind %0d, expected %0d", value, kind, model_enable));
      end
      expect_register(TEXTURE, 32'hFFFF_FFFF, {20'd0, model_texture}, "TEXTURE after a reset");
      expect_register(CONFIDENCE, 32'hFFFF_FFFF, {24'd0, model_confidence}, "CONFIDENCE after a reset");
      if (kind == 2 && transfers != mark) begin
        error($sformatf("%0d columns taken after both resets with enable at its reset value", transfers - mark));
      end
      wait_core_cycles(200);
      stop_source();
      garbage = 1'b0;
      drain();
      ready_mode = READY_ALWAYS;
      wait_core_cycles(4);
      if (kind != 1) begin
        check_counters("after a core reset");
      end else begin
        read_register(COLUMN_COUNT, value);
        if (integer'(value) != core_columns) begin
          error($sformatf("COLUMN_COUNT %0d after a register port reset, the bench counted %0d", value, core_columns));
        end
      end
      if (kind != 0) begin
        mark = transfers;
        wait_core_cycles(200);
        if (transfers != mark) begin
          error("columns taken with enable at its reset value");
        end
      end
      configure(random_word(), random_word());
    end

    // a clean stripe under the thresholds that read back
    last = rows_end(7);
    valid_mode = VALID_ALWAYS;
    expect_full_rate();
    start_case(0, last);
    wait_source_done(4 * SLOT * last);
    stop_source();
    full_rate = 1'b0;
    drain();
  endtask

  initial begin : main
    real core_release;
    real cfg_release;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (random_state == 32'd0) begin
      random_state = 32'h1;
    end
    settle_thresholds(TEXTURE_RESET, CONFIDENCE_RESET);

    // both resets from a known high level, released at unrelated offsets
    #(1.3);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(SETTLE_NS);
    bench_live = 1'b1;
    core_release = RESET_NS + 2.0 + (random_word() % 5000) / 1000.0;
    cfg_release = RESET_NS + 2.0 + (random_word() % 5000) / 1000.0;
    fork
      begin
        #(core_release);
        core_reset_end();
      end
      begin
        #(cfg_release);
        cfg_reset_end();
      end
    join
    repeat (2) @(posedge cfg_clk);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "overrun": run_overrun();
      "framing": run_framing();
      "directed": run_directed();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "reset_sweep": run_reset_sweep();
      "reset_random": run_reset_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    if (results != transfers) begin
      error($sformatf("%0d columns accepted, %0d results checked", transfers, results));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d columns, %0d results, %0d errors", test_name, transfers, results, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
