module hmp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hmp_pkg::*;

  localparam int LANES = 4;
  localparam int ROW_BEATS = 512;
  localparam int PAIR_COUNT = 32;
  localparam int BIN_COUNT = 64;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_GLOBAL_ROWS = 1024;
  localparam int MAX_EVENTS = 32;
  localparam int EOF_BOUND = 1024;
  localparam int OUTPUT_WATCHDOG = 2048;
  localparam int PROGRESS_WATCHDOG = 4096;
  localparam int MAX_ERRORS = 5;
  localparam real RING_HALF_PERIOD = 5.0;
  localparam real RING_PHASE = 3.37;

  localparam int DATA_WORKLOAD = 0;
  localparam int DATA_RANDOM = 1;
  localparam int DATA_SATURATE = 2;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // design ports
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_ready;
  logic [127:0] fe_data [LANES];
  logic [3:0] fe_offset [LANES];
  logic [3:0] fe_sof = '0;
  logic pd_valid;
  logic pd_ready = 1'b0;
  logic [255:0] pd_data;
  logic [1:0] pd_level;
  logic [6:0] pd_x;
  logic [6:0] pd_y;
  logic pd_last;
  logic pd_eof;
  logic [287:0] depth_in = '0;
  logic [287:0] depth_out;
  logic cfg_in = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  hmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe0_valid(fe_valid[0]),
    .fe0_ready(fe_ready[0]),
    .fe0_data(fe_data[0]),
    .fe0_offset(fe_offset[0]),
    .fe0_sof(fe_sof[0]),
    .fe1_valid(fe_valid[1]),
    .fe1_ready(fe_ready[1]),
    .fe1_data(fe_data[1]),
    .fe1_offset(fe_offset[1]),
    .fe1_sof(fe_sof[1]),
    .fe2_valid(fe_valid[2]),
    .fe2_ready(fe_ready[2]),
    .fe2_data(fe_data[2]),
    .fe2_offset(fe_offset[2]),
    .fe2_sof(fe_sof[2]),
    .fe3_valid(fe_valid[3]),
    .fe3_ready(fe_ready[3]),
    .fe3_data(fe_data[3]),
    .fe3_offset(fe_offset[3]),
    .fe3_sof(fe_sof[3]),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_level(pd_level),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .pd_last(pd_last),
    .pd_eof(pd_eof),
    .depth_in(depth_in),
    .depth_out(depth_out),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test settings
  string test_name = "workload";
  int seed = 1;
  int part = -1;
  int frames_to_send = 1;
  int data_mode = DATA_RANDOM;
  bit valid_random = 1'b0;
  bit ready_random = 1'b0;
  bit in_step = 1'b0;
  bit check_full_rate = 1'b0;
  longint max_cycles = 400000;
  int ahead_lane = 0;

  // random numbers
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // run state
  longint cycle = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit reset_seen = 1'b0;
  int edges_after_release = -1;
  longint release_cycle = -1;
  longint checked_histograms = 0;

  // lane state
  bit lane_enable [LANES] = '{default: 1'b0};
  bit start_lanes [LANES] = '{default: 1'b1};
  int pause_frame [LANES] = '{default: -1};
  int pause_row [LANES] = '{default: -1};
  int lane_frame [LANES] = '{default: 0};
  int lane_row [LANES] = '{default: 0};
  int lane_beat [LANES] = '{default: 0};
  int lane_global_row [LANES] = '{default: 0};
  bit lane_loaded [LANES] = '{default: 1'b0};
  longint stall_until [LANES] = '{default: 0};
  int valid_percent [LANES] = '{default: 100};
  logic [127:0] beat_data [LANES];
  logic [3:0] beat_offset [LANES];
  logic beat_sof [LANES];
  int pixel_class [LANES][2];
  int pixel_offset_choice [LANES][2];
  longint first_accept_cycle [LANES] = '{default: -1};
  longint row_end_cycle [LANES][MAX_GLOBAL_ROWS];
  int lane_stall_cycles [LANES] = '{default: 0};

  // frame bookkeeping
  bit frame_started [MAX_FRAMES] = '{default: 1'b0};
  int frame_rows [MAX_FRAMES] = '{default: 0};
  int lanes_done [MAX_FRAMES] = '{default: 0};
  longint frame_done_cycle [MAX_FRAMES] = '{default: -1};
  int pending [MAX_FRAMES] = '{default: 0};
  int frame_leader [MAX_FRAMES] = '{default: -1};
  bit frame_together [MAX_FRAMES] = '{default: 1'b0};

  // configuration seen by the bench
  int config_rows = 256;
  bit config_hold = 1'b0;
  bit config_busy = 1'b0;
  logic [31:0] ring_expect = '0;
  logic [31:0] ring_written = '0;
  logic [15:0] ring_frames_other = '0;
  int eof_count = 0;
  logic [3:0] sof_error_expect = '0;
  logic [31:0] ring_seen = '0;
  longint update_cycle = -1;
  bit sweep_flags = 1'b0;

  // stall, ready and framing events
  int stall_count = 0;
  int stall_lane [MAX_EVENTS];
  int stall_frame [MAX_EVENTS];
  int stall_row [MAX_EVENTS];
  int stall_beat [MAX_EVENTS];
  int stall_length [MAX_EVENTS];
  bit stall_done [MAX_EVENTS];
  int ready_count = 0;
  int ready_frame [MAX_EVENTS];
  int ready_row [MAX_EVENTS];
  int ready_beat [MAX_EVENTS];
  int ready_length [MAX_EVENTS];
  bit ready_done [MAX_EVENTS];
  int sof_count = 0;
  int sof_lane [MAX_EVENTS];
  int sof_frame [MAX_EVENTS];
  int sof_row [MAX_EVENTS];
  int sof_beat [MAX_EVENTS];
  longint sof_cycle [MAX_EVENTS];
  int update_frame [5];
  int update_row [5];
  int update_rows [7];
  logic [6:0] update_clear = '0;
  longint ready_low_until = 0;
  int ready_percent = 100;
  longint last_ready_low = 0;

  // capture sweep: one framing error for each clearing update, and the flags of each status
  localparam int SWEEP_FIRST = -4;
  localparam int SWEEP_LAST = 4;
  int sweep_count = 0;
  int sweep_lane [MAX_EVENTS];
  int sweep_event [MAX_EVENTS];
  bit sweep_preset [MAX_EVENTS];
  longint sweep_update [MAX_EVENTS];
  logic [3:0] sweep_status [MAX_EVENTS + 1];

  // expected histograms
  logic [15:0] pixel_bins [LANES][2][BIN_COUNT];
  logic [3:0] pixel_offset [LANES][2];
  int sum_2x2 [LANES][PAIR_COUNT][BIN_COUNT];
  int sum_4x4 [LANES][PAIR_COUNT/2][BIN_COUNT];
  int sum_8x8 [LANES][PAIR_COUNT/4][BIN_COUNT];
  logic [1023:0] expected [int unsigned];
  bit delivered [int unsigned];

  // output checker state
  int out_frame = 0;
  int out_beat = 0;
  int out_count = 0;
  int level_count [LANES][3] = '{default: '{default: 0}};
  logic [1:0] out_level = '0;
  logic [6:0] out_x = '0;
  logic [6:0] out_y = '0;
  logic [1023:0] out_bins = '0;
  int next_fine [LANES] = '{default: 0};
  int next_coarse [LANES] = '{default: 0};
  int next_in_step = 0;
  bit late_lane_check = 1'b0;
  int next_late_turn = 0;
  int output_wait = 0;
  longint last_progress_cycle = 0;

  // passing bus history
  logic [287:0] depth_history [3];

  // monitors bound into the design, and their bounds
  int engine_monitors = 0;
  int picker_monitors = 0;
  int xbar_monitors = 0;
  int frame_monitors = 0;
  int start_lead_max = 0;
  int start_bound = 2;
  string negative = "";
  longint quiet_bound = 480 + 16;
  longint quiet_gap_min = -1;
  int wait_bound = 2;
  int port1_wait_max = 0;
  longint port1_requests = 0;
  int r2_count [4][2] = '{default: '{default: 0}};
  bit r2_check = 1'b0;
  int r2_need = 1;

  // reports

  task automatic report_error(string text);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    monitor_summary();
    $display("histograms checked %0d, frames %0d, cycles %0d", checked_histograms, out_frame, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic monitor_summary();
    if (engine_monitors > 0)
      $display("quiet window: shortest gap %0d cycles from a closed row to the next row's words, bound %0d", quiet_gap_min, quiet_bound);
    if (frame_monitors > 0)
      $display("frame starts: a lane at most %0d frames beyond those completed at the port, bound %0d", start_lead_max, start_bound);
    if (picker_monitors > 0)
      $display("picker port 1: longest wait %0d cycles from choice to take over %0d requests, bound %0d", port1_wait_max, port1_requests, wait_bound);
    if (r2_check && xbar_monitors == 0)
      $display("R2: the crossbar is not simulated from its source here, so its reads are not counted");
    if (r2_check && xbar_monitors > 0)
      for (int s = 0; s < 4; s++)
        for (int parity = 0; parity < 2; parity++) begin
          $display("R2: slice %0d, bank 0 read in a cycle of parity %0d and bank 1 read next, %0d times", s, parity, r2_count[s][parity]);
          if (r2_count[s][parity] < r2_need)
            report_error($sformatf("R2: slice %0d saw a bank 0 read in a cycle of parity %0d followed by a bank 1 read %0d times, expected at least %0d",
                                   s, parity, r2_count[s][parity], r2_need));
        end
  endtask

  function automatic int unsigned hist_key(int frame, int level, int x, int y);
    return (32'(frame) << 16) | (32'(level) << 14) | (32'(x) << 7) | 32'(y);
  endfunction

  function automatic int histograms_in_frame(int rows);
    return 84 * rows;
  endfunction

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  // input side: expected histograms

  task automatic store_expected(int frame, int level, int q, int index, int y);
    logic [1023:0] histogram;
    int unsigned key;
    int sum;
    int x = (level == 0) ? 32 * q + index : (level == 1) ? 16 * q + index : 8 * q + index;
    for (int j = 0; j < BIN_COUNT; j++) begin
      sum = (level == 0) ? sum_2x2[q][index][j] : (level == 1) ? sum_4x4[q][index][j] : sum_8x8[q][index][j];
      histogram[16*j +: 16] = (sum > 65535) ? 16'hffff : 16'(sum);
    end
    key = hist_key(frame, level, x, y);
    if (expected.exists(key) || delivered.exists(key))
      report_error($sformatf("bench made frame %0d level %0d x %0d y %0d twice", frame, level, x, y));
    expected[key] = histogram;
    pending[frame]++;
  endtask

  task automatic pair_finished(int q, int frame, int row, int p);
    int shifted;
    int a_bin;
    int b_bin;
    int i = p / 2;
    int l = p / 4;
    for (int j = 0; j < BIN_COUNT; j++) begin
      a_bin = (j >= int'(pixel_offset[q][0])) ? int'(pixel_bins[q][0][j - int'(pixel_offset[q][0])]) : 0;
      b_bin = (j >= int'(pixel_offset[q][1])) ? int'(pixel_bins[q][1][j - int'(pixel_offset[q][1])]) : 0;
      shifted = a_bin + b_bin;
      if (row % 2 == 0)
        sum_2x2[q][p][j] = shifted;
      else
        sum_2x2[q][p][j] += shifted;
      if (row % 4 == 0 && p % 2 == 0)
        sum_4x4[q][i][j] = shifted;
      else
        sum_4x4[q][i][j] += shifted;
      if (row % 8 == 0 && p % 4 == 0)
        sum_8x8[q][l][j] = shifted;
      else
        sum_8x8[q][l][j] += shifted;
    end

    if (row % 2 == 1)
      store_expected(frame, 0, q, p, row / 2);
    if (row % 4 == 3 && p % 2 == 1)
      store_expected(frame, 1, q, i, row / 4);
    if (row % 8 == 7 && p % 4 == 3)
      store_expected(frame, 2, q, l, row / 8);
  endtask

  task automatic accept_beat(int q);
    int frame = lane_frame[q];
    int row = lane_row[q];
    int beat = lane_beat[q];
    int pixel = beat % 2;
    int word = (beat % 16) / 2;

    if (row == 0 && beat == 0 && !frame_started[frame]) begin
      if (config_busy)
        report_error($sformatf("bench started frame %0d during a configuration update", frame));
      frame_started[frame] = 1'b1;
      frame_rows[frame] = config_rows;
    end
    if (first_accept_cycle[q] < 0)
      first_accept_cycle[q] = cycle;

    if (word == 0)
      pixel_offset[q][pixel] = fe_offset[q];
    for (int i = 0; i < 8; i++)
      pixel_bins[q][pixel][8*word + i] = fe_data[q][16*i +: 16];
    if (beat % 16 == 15)
      pair_finished(q, frame, row, beat / 16);

    for (int e = 0; e < sof_count; e++)
      if (sof_lane[e] == q && sof_frame[e] == frame && sof_row[e] == row && sof_beat[e] == beat) begin
        sof_error_expect[q] = 1'b1;
        sof_cycle[e] = cycle;
      end

    if (q == 0)
      for (int e = 0; e < ready_count; e++)
        if (!ready_done[e] && ready_frame[e] == frame && ready_row[e] == row && ready_beat[e] == beat) begin
          ready_done[e] = 1'b1;
          ready_low_until = cycle + ready_length[e];
        end

    // advance the lane count
    lane_beat[q]++;
    if (lane_beat[q] == ROW_BEATS) begin
      if (lane_global_row[q] < MAX_GLOBAL_ROWS)
        row_end_cycle[q][lane_global_row[q]] = cycle;
      lane_global_row[q]++;
      lane_beat[q] = 0;
      lane_row[q]++;
      if (lane_row[q] == frame_rows[frame]) begin
        lane_row[q] = 0;
        lane_frame[q]++;
        lanes_done[frame]++;
        if (lanes_done[frame] == LANES)
          frame_done_cycle[frame] = cycle;
      end
    end
    lane_loaded[q] = 1'b0;
  endtask

  // lane stimulus

  task automatic choose_pixel(int q, int pixel);
    int frame = lane_frame[q];
    int row = lane_row[q];
    int p = lane_beat[q] / 16;
    int pattern;
    case (data_mode)
      DATA_WORKLOAD: begin
        pixel_class[q][pixel] = 0;
        pixel_offset_choice[q][pixel] = random_below(16);
      end
      DATA_SATURATE: begin
        pixel_class[q][pixel] = (frame + q + row / 8 + p / 4) % 5;
        pattern = (p + 2 * row + frame + q) % 4;
        pixel_offset_choice[q][pixel] = ((pattern >> pixel) & 1) ? 15 : 0;
      end
      default: begin
        pixel_class[q][pixel] = random_below(7);
        case (random_below(4))
          0: pixel_offset_choice[q][pixel] = 0;
          1: pixel_offset_choice[q][pixel] = 15;
          default: pixel_offset_choice[q][pixel] = random_below(16);
        endcase
      end
    endcase
  endtask

  function automatic logic [15:0] make_bin(int q, int pixel);
    int unsigned value = random32();
    if (data_mode == DATA_WORKLOAD)
      return 16'(value % 4096);
    if (data_mode == DATA_SATURATE) begin
      case (pixel_class[q][pixel])
        0: return 16'hffff;
        1: return 16'(16384 + value % 8192);
        2: return 16'(4096 + value % 2048);
        3: return 16'(1024 + value % 512);
        default: return 16'(value);
      endcase
    end
    case (pixel_class[q][pixel])
      0: return 16'h0000;
      1: return 16'(value % 16);
      2: return 16'(value % 256);
      3: return 16'(value % 4096);
      4: return 16'(value);
      5: return 16'hffff;
      default: return (value % 29 == 0) ? 16'(40000 + value % 25536) : 16'(value % 64);
    endcase
  endfunction

  task automatic load_beat(int q);
    int beat = lane_beat[q];
    int pixel = beat % 2;
    int word = (beat % 16) / 2;
    if (word == 0)
      choose_pixel(q, pixel);
    for (int i = 0; i < 8; i++)
      beat_data[q][16*i +: 16] = make_bin(q, pixel);
    if (word == 0 || data_mode == DATA_WORKLOAD)
      beat_offset[q] = 4'(pixel_offset_choice[q][pixel]);
    else
      beat_offset[q] = 4'(random32());
    beat_sof[q] = (lane_row[q] == 0 && beat == 0);
    for (int e = 0; e < sof_count; e++)
      if (sof_lane[e] == q && sof_frame[e] == lane_frame[q] && sof_row[e] == lane_row[q] && sof_beat[e] == beat)
        beat_sof[q] = ~beat_sof[q];
    lane_loaded[q] = 1'b1;
  endtask

  // a slice reads its rows code at the end of row 6 to mark the last row of an 8-row frame,
  // so the other lanes wait until the leader is well past that point
  function automatic bit start_held(int q);
    int frame = lane_frame[q];
    int leader;
    if (lane_row[q] != 0 || lane_beat[q] != 0 || frame >= MAX_FRAMES)
      return 1'b0;
    leader = frame_leader[frame];
    if (leader >= 0 && q != leader)
      return lane_frame[leader] < frame || (lane_frame[leader] == frame && lane_row[leader] * ROW_BEATS + lane_beat[leader] < 7 * ROW_BEATS + 64);
    if (frame_together[frame])
      for (int other = 0; other < LANES; other++)
        if (lane_frame[other] < frame)
          return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_lane(int q);
    bit offer;
    bit frame_start;
    if (lane_frame[q] < frames_to_send && !lane_loaded[q])
      load_beat(q);

    for (int e = 0; e < stall_count; e++)
      if (lane_enable[q] && !stall_done[e] && stall_lane[e] == q && stall_frame[e] == lane_frame[q] && stall_row[e] == lane_row[q]
          && stall_beat[e] == lane_beat[q]) begin
        stall_done[e] = 1'b1;
        stall_until[q] = cycle + 1 + stall_length[e];
      end

    if (cycle % 64 == 0)
      case (random_below(5))
        0: valid_percent[q] = 10;
        1: valid_percent[q] = 50;
        2: valid_percent[q] = 90;
        default: valid_percent[q] = 100;
      endcase

    frame_start = lane_row[q] == 0 && lane_beat[q] == 0 && !frame_started[lane_frame[q]];
    offer = lane_enable[q] && lane_frame[q] < frames_to_send && cycle + 1 >= stall_until[q] && !(frame_start && config_hold) && !start_held(q)
            && !(lane_frame[q] == pause_frame[q] && lane_row[q] == pause_row[q] && lane_beat[q] == 0);
    if (offer && valid_random)
      offer = random_below(100) < valid_percent[q];

    fe_valid[q] <= offer;
    if (offer) begin
      fe_data[q] <= beat_data[q];
      fe_offset[q] <= beat_offset[q];
      fe_sof[q] <= beat_sof[q];
    end else if (data_mode != DATA_WORKLOAD) begin
      fe_data[q] <= {random32(), random32(), random32(), random32()};
      fe_offset[q] <= 4'(random32());
      fe_sof[q] <= random32() % 8 == 0;
    end
  endtask

  task automatic drive_ready();
    bit ready;
    if (!ready_random) begin
      ready = cycle + 1 >= ready_low_until;
    end else begin
      if (cycle % 32 == 0)
        case (random_below(6))
          0: ready_percent = 0;
          1: ready_percent = 30;
          2: ready_percent = 70;
          default: ready_percent = 100;
        endcase
      ready = cycle + 1 >= ready_low_until && random_below(100) < ready_percent;
    end
    pd_ready <= ready;
  endtask

  // output side: order within a quarter

  function automatic void coarse_entry(int q, int index, output int level, output int x, output int y);
    int band = index / 40;
    int step = index % 40;
    int group;
    if (step < 16) begin
      level = 1;
      x = 16 * q + step;
      y = 2 * band;
    end else begin
      group = (step - 16) / 3;
      if ((step - 16) % 3 < 2) begin
        level = 1;
        x = 16 * q + 2 * group + (step - 16) % 3;
        y = 2 * band + 1;
      end else begin
        level = 2;
        x = 8 * q + group;
        y = band;
      end
    end
  endfunction

  task automatic check_order(int level, int x, int y);
    int q;
    int want_level;
    int want_x;
    int want_y;
    if (level == 0) begin
      q = x / 32;
      if (y * 32 + x % 32 != next_fine[q])
        report_error($sformatf("order: quarter %0d sent 2x2 x %0d y %0d, expected 2x2 x %0d y %0d next",
                               q, x, y, 32 * q + next_fine[q] % 32, next_fine[q] / 32));
      next_fine[q]++;
      // lanes 1 to 3 start in step and lane 0 late, so the first pair of their first row
      // completes in the same cycle and leaves in round robin, from quarter 1
      if (late_lane_check && (q == 0 || next_late_turn == 3))
        late_lane_check = 1'b0;
      if (late_lane_check) begin
        if (q != 1 + next_late_turn % 3 || y * 32 + x % 32 != next_late_turn / 3 + (negative == "turn" ? 1 : 0))
          report_error($sformatf("turn order: 2x2 x %0d y %0d came where quarter %0d pair %0d row %0d was expected",
                                 x, y, 1 + next_late_turn % 3, (next_late_turn / 3) % 32, next_late_turn / 96));
        next_late_turn++;
      end
      if (in_step) begin
        if ((y * 32 + x % 32) * 4 + q != next_in_step)
          report_error($sformatf("in-step order: 2x2 x %0d y %0d came where quarter %0d pair %0d row %0d was expected",
                                 x, y, next_in_step % 4, (next_in_step / 4) % 32, next_in_step / 128));
        next_in_step++;
      end
    end else begin
      q = (level == 1) ? x / 16 : x / 8;
      coarse_entry(q, next_coarse[q], want_level, want_x, want_y);
      if (level != want_level || x != want_x || y != want_y)
        report_error($sformatf("order: quarter %0d sent level %0d x %0d y %0d, expected level %0d x %0d y %0d next",
                               q, level, x, y, want_level, want_x, want_y));
      next_coarse[q]++;
    end
  endtask

  task automatic histogram_received();
    int unsigned key;
    int total;
    int bad_bin;
    key = hist_key(out_frame, out_level, out_x, out_y);
    checked_histograms++;

    if (out_frame >= frames_to_send || !frame_started[out_frame]) begin
      report_error($sformatf("histogram level %0d x %0d y %0d came after the last frame's pd_eof", out_level, out_x, out_y));
      return;
    end
    if (!expected.exists(key)) begin
      if (delivered.exists(key))
        report_error($sformatf("frame %0d level %0d x %0d y %0d came twice (or frame %0d came before pd_eof)",
                               out_frame, out_level, out_x, out_y, out_frame + 1));
      else
        report_error($sformatf("frame %0d level %0d x %0d y %0d is not expected: out of range or its input is not complete",
                               out_frame, out_level, out_x, out_y));
      return;
    end

    if (expected[key] !== out_bins) begin
      bad_bin = 0;
      while (expected[key][16*bad_bin +: 16] === out_bins[16*bad_bin +: 16])
        bad_bin++;
      report_error($sformatf("data mismatch frame %0d level %0d x %0d y %0d: bin %0d expected %0d seen %0d",
                             out_frame, out_level, out_x, out_y, bad_bin,
                             expected[key][16*bad_bin +: 16], out_bins[16*bad_bin +: 16]));
    end
    check_order(out_level, out_x, out_y);
    expected.delete(key);
    delivered[key] = 1'b1;
    pending[out_frame]--;
    out_count++;
    level_count[(out_level == 0) ? out_x / 32 : (out_level == 1) ? out_x / 16 : out_x / 8][out_level]++;

    total = histograms_in_frame(frame_rows[out_frame]);
    if (out_count == total && pd_eof !== 1'b1)
      report_error($sformatf("pd_eof missing on the last histogram of frame %0d (level %0d x %0d y %0d)",
                             out_frame, out_level, out_x, out_y));
    if (out_count != total && pd_eof !== 1'b0)
      report_error($sformatf("pd_eof on histogram %0d of %0d in frame %0d (level %0d x %0d y %0d)",
                             out_count, total, out_frame, out_level, out_x, out_y));
    if (pd_eof || out_count == total)
      frame_ended();
  endtask

  task automatic frame_ended();
    longint done = frame_done_cycle[out_frame];
    if (done >= 0 && last_ready_low < done && cycle - done > EOF_BOUND)
      report_error($sformatf("pd_eof of frame %0d came %0d cycles after its last beat, expected at most %0d",
                             out_frame, cycle - done, EOF_BOUND));
    if (done < 0)
      report_error($sformatf("pd_eof of frame %0d came before its last beat was accepted on all lanes", out_frame));
    level_check();
    eof_count++;
    out_frame++;
    out_count = 0;
    level_count = '{default: '{default: 0}};
    next_fine = '{default: 0};
    next_coarse = '{default: 0};
    next_in_step = 0;
  endtask

  // a quarter of a frame of R rows sends 16*R 2x2, 4*R 4x4 and R 8x8 histograms
  task automatic level_check();
    int rows = frame_rows[out_frame];
    for (int q = 0; q < LANES; q++)
      if (level_count[q][0] != 16 * rows || level_count[q][1] != 4 * rows || level_count[q][2] != rows)
        report_error($sformatf("frame %0d of %0d rows ended with %0d 2x2, %0d 4x4 and %0d 8x8 histograms of quarter %0d, expected %0d, %0d and %0d",
                               out_frame, rows, level_count[q][0], level_count[q][1], level_count[q][2], q, 16 * rows, 4 * rows, rows));
  endtask

  task automatic output_beat();
    if (out_beat == 0) begin
      out_level = pd_level;
      out_x = pd_x;
      out_y = pd_y;
    end else if (pd_level !== out_level || pd_x !== out_x || pd_y !== out_y) begin
      report_error($sformatf("beat %0d of a histogram shows level %0d x %0d y %0d, beat 0 showed level %0d x %0d y %0d",
                             out_beat, pd_level, pd_x, pd_y, out_level, out_x, out_y));
    end
    if (pd_last !== (out_beat == 3))
      report_error($sformatf("pd_last is %0d on beat %0d of level %0d x %0d y %0d", pd_last, out_beat, pd_level, pd_x, pd_y));
    if (pd_eof !== 1'b0 && out_beat != 3)
      report_error($sformatf("pd_eof on beat %0d of level %0d x %0d y %0d", out_beat, pd_level, pd_x, pd_y));
    out_bins[256*out_beat +: 256] = pd_data;
    if (out_beat == 3) begin
      out_beat = 0;
      histogram_received();
    end else begin
      out_beat++;
    end
  endtask

  // every clock edge

  function automatic bit work_left();
    for (int q = 0; q < LANES; q++)
      if (lane_frame[q] < frames_to_send && lane_enable[q])
        return 1'b1;
    return out_frame < frames_to_send && frame_started[out_frame];
  endfunction

  task automatic watchdogs();
    bit stalled = 1'b0;
    longint done;
    int unsigned oldest;
    for (int q = 0; q < LANES; q++)
      if (stall_until[q] > cycle)
        stalled = 1'b1;

    if (out_frame < MAX_FRAMES && pending[out_frame] > 0 && pd_ready && !pd_valid)
      output_wait++;
    else if (pd_valid && pd_ready)
      output_wait = 0;
    if (output_wait > OUTPUT_WATCHDOG) begin
      void'(expected.first(oldest));
      report_error($sformatf("watchdog: no output transfer for %0d cycles with %0d histograms of frame %0d complete (level %0d x %0d y %0d among them)",
                             OUTPUT_WATCHDOG, pending[out_frame], out_frame, oldest[15:14], oldest[13:7], oldest[6:0]));
      finish_run();
    end
    if (stalled || !pd_ready || !work_left())
      last_progress_cycle = cycle;
    if (cycle - last_progress_cycle > PROGRESS_WATCHDOG) begin
      report_error($sformatf("watchdog: no transfer on any port for %0d cycles while work is left (lanes at frame %0d %0d %0d %0d, output frame %0d)",
                             PROGRESS_WATCHDOG, lane_frame[0], lane_frame[1], lane_frame[2], lane_frame[3], out_frame));
      finish_run();
    end

    if (out_frame < MAX_FRAMES) begin
      done = frame_done_cycle[out_frame];
      if (done >= 0 && last_ready_low < done && cycle - done == EOF_BOUND + 1)
        report_error($sformatf("pd_eof of frame %0d has not come %0d cycles after its last beat (%0d histograms outstanding)",
                               out_frame, EOF_BOUND, histograms_in_frame(frame_rows[out_frame]) - out_count));
    end
    if (cycle > max_cycles) begin
      report_error($sformatf("time-out after %0d cycles (lanes at frame %0d %0d %0d %0d, output frame %0d)",
                             cycle, lane_frame[0], lane_frame[1], lane_frame[2], lane_frame[3], out_frame));
      finish_run();
    end
  endtask

  task automatic reset_checks();
    if (!rst_n && reset_seen) begin
      if (fe_ready !== '0)
        report_error($sformatf("fe_ready is %b while rst_n is low", fe_ready));
      if (pd_valid !== 1'b0)
        report_error($sformatf("pd_valid is %b while rst_n is low", pd_valid));
    end
    if (rst_n && reset_seen && $isunknown({fe_ready, pd_valid}))
      report_error($sformatf("fe_ready %b pd_valid %b unknown after reset", fe_ready, pd_valid));
    if (rst_n && edges_after_release >= 0) begin
      if (edges_after_release < 5 && (fe_ready !== '0 || pd_valid !== 1'b0))
        report_error($sformatf("fe_ready %b pd_valid %b at rising edge %0d after rst_n release", fe_ready, pd_valid, edges_after_release));
      if (edges_after_release == 5 && fe_ready !== '1)
        report_error($sformatf("fe_ready %b at rising edge 5 after rst_n release, expected all lanes ready", fe_ready));
      if (edges_after_release < 6)
        edges_after_release++;
    end
  endtask

  task automatic depth_check();
    logic [287:0] value;
    if (cycle >= 3 && depth_out !== depth_history[2])
      report_error($sformatf("depth_out is not depth_in of two cycles before (first differing bit %0d)",
                             first_difference(depth_out, depth_history[2])));
    depth_history[2] = depth_history[1];
    depth_history[1] = depth_history[0];
    for (int i = 0; i < 9; i++)
      value[32*i +: 32] = random32();
    depth_history[0] = value;
    depth_in <= value;
  endtask

  function automatic int first_difference(logic [287:0] first, logic [287:0] second);
    for (int i = 0; i < 288; i++)
      if (first[i] !== second[i])
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!finished) begin
      reset_checks();
      depth_check();
      if (!pd_ready)
        last_ready_low = cycle;

      // handshakes at this edge
      if (rst_n) begin
        for (int q = 0; q < LANES; q++)
          if (fe_valid[q] && fe_ready[q]) begin
            accept_beat(q);
            last_progress_cycle = cycle;
          end else if (fe_valid[q] && check_full_rate && first_accept_cycle[q] >= 0 && lane_frame[q] < frames_to_send) begin
            lane_stall_cycles[q]++;
            if (lane_stall_cycles[q] == 1)
              report_error($sformatf("lane %0d not ready at frame %0d row %0d beat %0d with every lane streaming and pd_ready high",
                                     q, lane_frame[q], lane_row[q], lane_beat[q]));
          end
        if (pd_valid && pd_ready) begin
          output_beat();
          last_progress_cycle = cycle;
        end
        watchdogs();
      end

      // next inputs
      for (int q = 0; q < LANES; q++)
        drive_lane(q);
      drive_ready();
      cycle++;
    end
  end

  always @(negedge clk)
    if (!finished && !rst_n && reset_seen && (fe_ready !== '0 || pd_valid !== 1'b0))
      report_error($sformatf("fe_ready %b pd_valid %b between edges while rst_n is low", fe_ready, pd_valid));

  // configuration ring

  task automatic ring_access(logic [31:0] value);
    logic [31:0] seen;
    for (int i = 0; i < 32; i++) begin
      @(negedge ring_clk);
      seen[i] = cfg_out;
      cfg_in = value[i];
      cfg_shift = 1'b1;
    end
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_in = 1'b0;
    ring_seen = seen;
    // the capture sweep judges the flags after its last read
    if (sweep_flags)
      seen[27:24] = ring_expect[27:24];
    if (seen !== ring_expect && !(seen[31:24] === ring_expect[31:24] && seen[23:8] === ring_frames_other && seen[7:0] === ring_expect[7:0]))
      report_error($sformatf("ring read %h, expected %h", seen, ring_expect));
    ring_expect = value;
    ring_frames_other = value[23:8];
    ring_written = value;
  endtask

  task automatic ring_update();
    int count_before;
    config_hold = 1'b1;
    repeat (2) @(negedge ring_clk);
    count_before = eof_count;
    config_busy = 1'b1;
    cfg_update = 1'b1;
    @(posedge ring_clk);
    update_cycle = cycle;
    @(negedge ring_clk);
    cfg_update = 1'b0;
    repeat (8) @(negedge ring_clk);
    config_rows = 8 * (int'(ring_written[4:0]) + 1);
    config_busy = 1'b0;
    config_hold = 1'b0;
    ring_expect[31:8] = {4'b0000, sof_error_expect, 16'(eof_count)};
    ring_frames_other = 16'(count_before);
    if (ring_written[5])
      sof_error_expect = '0;
  endtask

  // bits 7:6 are reserved and written as 0, and bit 5 clears the framing flags at the capture
  task automatic configure(int rows, bit sof_clear = 1'b0);
    logic [31:0] value;
    value = random32();
    value[7:0] = {2'b00, sof_clear, 5'(rows / 8 - 1)};
    ring_access(value);
    ring_update();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // event tables

  task automatic add_stall(int lane, int frame, int row, int beat, int length);
    stall_lane[stall_count] = lane;
    stall_frame[stall_count] = frame;
    stall_row[stall_count] = row;
    stall_beat[stall_count] = beat;
    stall_length[stall_count] = length;
    stall_done[stall_count] = 1'b0;
    stall_count++;
  endtask

  task automatic add_ready_low(int frame, int row, int beat, int length);
    ready_frame[ready_count] = frame;
    ready_row[ready_count] = row;
    ready_beat[ready_count] = beat;
    ready_length[ready_count] = length;
    ready_done[ready_count] = 1'b0;
    ready_count++;
  endtask

  task automatic add_sof_error(int lane, int frame, int row, int beat);
    sof_lane[sof_count] = lane;
    sof_frame[sof_count] = frame;
    sof_row[sof_count] = row;
    sof_beat[sof_count] = beat;
    sof_cycle[sof_count] = -1;
    sof_count++;
  endtask

  // the beat that lane q takes ahead cycles from now, at full rate
  task automatic plan_sof_error(int q, int ahead);
    int position = lane_row[q] * ROW_BEATS + lane_beat[q] + ahead;
    if (ahead < 1 || position >= frame_rows[lane_frame[q]] * ROW_BEATS)
      report_error($sformatf("bench: no beat of lane %0d %0d cycles ahead in frame %0d", q, ahead, lane_frame[q]));
    add_sof_error(q, lane_frame[q], position / ROW_BEATS, position % ROW_BEATS);
  endtask

  // a framing error on lane q, taken distance cycles after the edge of a clearing update. With
  // preset the lane's flag is set long before
  task automatic sweep_point(int q, int distance, bit preset);
    logic [31:0] value;
    if (preset)
      plan_sof_error(q, 10);
    value = random32();
    value[7:0] = {2'b00, 1'b1, 5'(config_rows / 8 - 1)};
    ring_access(value);
    if (sweep_count > 0)
      sweep_status[sweep_count - 1] = ring_seen[27:24];

    // ring_update raises cfg_update on the second falling ring_clk edge from here, so the
    // update edge comes two and a half ring_clk periods later
    sweep_lane[sweep_count] = q;
    sweep_event[sweep_count] = sof_count;
    sweep_preset[sweep_count] = preset;
    plan_sof_error(q, int'(5.0 * RING_HALF_PERIOD / period_ns) + distance);
    ring_update();
    sweep_update[sweep_count] = update_cycle;
    sweep_count++;
  endtask

  // the first error that misses its status was reported in the capture cycle; every error before
  // it is in that status and cleared, and every error from it on is in the next status only
  task automatic sweep_check();
    int boundary = SWEEP_LAST + 1;
    int captured = 0;
    int waited = 0;
    int q;
    int distance;
    logic [3:0] mask;
    for (int i = 0; i < sweep_count; i++) begin
      q = sweep_lane[i];
      distance = int'(sof_cycle[sweep_event[i]] - sweep_update[i]);
      if (!sweep_preset[i] && !sweep_status[i][q] && distance < boundary)
        boundary = distance;
    end
    $display("capture sweep: an error taken %0d cycles after the update edge is reported in the capture cycle", boundary);
    for (int i = 0; i < sweep_count; i++) begin
      q = sweep_lane[i];
      distance = int'(sof_cycle[sweep_event[i]] - sweep_update[i]);
      $display("capture sweep: lane %0d, flag %0d before, error reported %0d cycles from the capture: this status %b, next status %b",
               q, sweep_preset[i], distance - boundary, sweep_status[i][q], sweep_status[i + 1][q]);
      if (sweep_status[i][q] !== (sweep_preset[i] || distance < boundary) || sweep_status[i + 1][q] !== (distance >= boundary))
        report_error($sformatf("capture sweep: lane %0d error reported %0d cycles from the capture shows %b in its status and %b in the next, expected %b and %b",
                               q, distance - boundary, sweep_status[i][q], sweep_status[i + 1][q], sweep_preset[i] || distance < boundary, distance >= boundary));
      mask = 4'(1 << q);
      if (i > 0)
        mask[sweep_lane[i - 1]] = 1'b1;
      if ((sweep_status[i] & ~mask) != '0)
        report_error($sformatf("capture sweep: status %0d shows flags %b, expected none beyond %b", i, sweep_status[i], mask));
      if (!sweep_preset[i]) begin
        if (distance < boundary)
          captured++;
        else
          waited++;
      end
    end
    if ((sweep_status[sweep_count] & ~4'(1 << sweep_lane[sweep_count - 1])) != '0)
      report_error($sformatf("capture sweep: last status shows flags %b, expected none beyond lane %0d", sweep_status[sweep_count], sweep_lane[sweep_count - 1]));
    if (captured < 2 || waited < 2)
      report_error($sformatf("capture sweep: %0d errors before the boundary and %0d from it, expected two or more of each", captured, waited));
  endtask

  task automatic enable_lanes();
    @(negedge clk);
    lane_enable = start_lanes;
  endtask

  task automatic wait_all_frames();
    wait (out_frame == frames_to_send);
  endtask

  task automatic idle_check(int count);
    wait_cycles(count);
    if (expected.num() != 0)
      report_error($sformatf("%0d histograms never came", expected.num()));
  endtask

  function automatic bit lanes_past_row(int frame, int row);
    for (int q = 0; q < LANES; q++)
      if (lane_frame[q] != frame || lane_row[q] < row)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic real mean_row_cycles(int first_row, int last_row);
    real total = 0.0;
    for (int q = 0; q < LANES; q++)
      total += real'(row_end_cycle[q][last_row] - row_end_cycle[q][first_row - 1]);
    return total / real'(LANES * (last_row - first_row + 1));
  endfunction

  // framing flag runs
  // they run in a process of their own, because Verilator 5.046 puts one large initial process
  // in a file of its own and emits C++ for it that does not compile
  bit flag_run_start = 1'b0;
  bit flag_run_done = 1'b0;

  initial begin
    wait (flag_run_start);
    case (test_name)
      "sof_clear", "sof_hold": begin
        // sof_hold keeps bit 5 clear in every update, so its flags only gather
        for (int step = 0; step < 7; step++) begin
          if (step < 5) begin
            while (!lanes_past_row(update_frame[step], update_row[step]))
              wait_cycles(1);
          end else begin
            wait_all_frames();
          end
          configure(update_rows[step], update_clear[step]);
        end
        ring_access(ring_written);
        idle_check(300);
        for (int e = 0; e < sof_count; e++)
          if (sof_cycle[e] < 0)
            report_error($sformatf("bench: framing error %0d was not injected", e));
      end
      "sof_capture": begin
        while (!lanes_past_row(0, 2))
          wait_cycles(1);
        for (int preset = 0; preset < 2; preset++)
          for (int distance = SWEEP_FIRST; distance <= SWEEP_LAST; distance++)
            sweep_point(sweep_count % LANES, distance, preset);
        configure(config_rows);
        sweep_status[sweep_count - 1] = ring_seen[27:24];
        ring_access(ring_written);
        sweep_status[sweep_count] = ring_seen[27:24];
        wait_all_frames();
        idle_check(300);
        sweep_check();
      end
    endcase
    flag_run_done = 1'b1;
  end

  // reset and scenario

  initial begin
    int first_rows;
    bit offer_at_release;
    real row_cycles;
    int gap;
    int later;

    for (int q = 0; q < LANES; q++) begin
      fe_data[q] = '0;
      fe_offset[q] = '0;
      beat_data[q] = '0;
      beat_offset[q] = '0;
      beat_sof[q] = 1'b0;
    end
    depth_history = '{default: '0};
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("negative=%s", negative));
    void'($value$plusargs("quiet_bound=%d", quiet_bound));
    void'($value$plusargs("wait_bound=%d", wait_bound));
    void'($value$plusargs("r2_need=%d", r2_need));
    void'($value$plusargs("r2_check=%d", r2_check));
    void'($value$plusargs("start_bound=%d", start_bound));
    void'($value$plusargs("ahead_lane=%d", ahead_lane));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;

    first_rows = 8;
    offer_at_release = 1'b0;
    case (test_name)
      "workload": begin
        frames_to_send = 5;
        data_mode = DATA_WORKLOAD;
        in_step = 1'b1;
        check_full_rate = 1'b1;
      end
      "backpressure": begin
        valid_random = 1'b1;
        ready_random = 1'b1;
        if (seed % 2) begin
          first_rows = 16;
          frames_to_send = 2;
          add_ready_low(0, 8, 100, 700);
          add_ready_low(0, 9, 60, 400);
          add_ready_low(1, 0, 30, 900);
          add_ready_low(1, 1, 200, 300);
        end else begin
          frames_to_send = 3;
          add_ready_low(1, 0, 100, 800);
          add_ready_low(1, 1, 100, 500);
          add_ready_low(2, 0, 400, 600);
          add_ready_low(2, 3, 10, 300);
        end
      end
      "stalls": begin
        // each lane meets every length and every row kind once, and no two stalls overlap;
        // without +part the second set follows the first three frames later
        first_rows = 16;
        frames_to_send = (part < 0) ? 6 : 3;
        if (part != 1) begin
          add_stall(0, 0, 2, 7, 1);
          add_stall(2, 0, 3, 200, 1);
          add_stall(0, 0, 5, 0, 100);
          add_stall(2, 0, 9, 250, 10000);
          add_stall(2, 0, 15, 511, 100);
          add_stall(2, 1, 6, 64, 1000);
          add_stall(0, 1, 11, 333, 1000);
          add_stall(0, 1, 15, 100, 10000);
        end
        if (part != 0) begin
          later = (part < 0) ? 3 : 0;
          add_stall(1, later, 1, 17, 1);
          add_stall(3, later, 4, 0, 100);
          add_stall(1, later, 7, 300, 100);
          add_stall(3, later, 11, 15, 10000);
          add_stall(3, later, 15, 0, 1);
          add_stall(1, later + 1, 2, 130, 10000);
          add_stall(1, later + 1, 15, 511, 1000);
          add_stall(3, later + 2, 5, 480, 1000);
        end
      end
      "staggered": begin
        frames_to_send = 4;
        data_mode = DATA_WORKLOAD;
        for (int q = 1; q < LANES; q++)
          add_stall(q, 0, 0, 0, 4 * q);
      end
      "idle": begin
        first_rows = 256;
        frames_to_send = 1;
        offer_at_release = 1'b1;
      end
      "boundary": begin
        first_rows = 16;
        frames_to_send = 4;
        add_stall(3, 0, 15, 300, 2000);
        add_sof_error(0, 3, 2, 37);
        add_sof_error(1, 3, 0, 0);
      end
      "leader": begin
        first_rows = 16;
        frames_to_send = 8;
        for (int lane = 0; lane < LANES; lane++) begin
          frame_leader[2 * lane + 1] = lane;
          if (lane > 0)
            frame_together[2 * lane] = 1'b1;
        end
      end
      "saturate": begin
        first_rows = 16;
        frames_to_send = 2;
        data_mode = DATA_SATURATE;
      end
      "r2": begin
        // read-back reads bank 0 and then bank 1 of each slice in the next cycle; lane 0
        // starts late, so that quarter 0's reads fall between the others'
        first_rows = 8;
        frames_to_send = 2;
        r2_check = 1'b1;
        add_stall(0, 0, 0, 0, 600);
        late_lane_check = 1'b1;
      end
      "ahead": begin
        // one lane takes frame 0 and row 0 of frame 1 alone and waits there. An update then sets
        // 16 rows, which apply from frame 2, and only after it do the other lanes start frame 0
        first_rows = 8;
        frames_to_send = 3;
        start_lanes = '{default: 1'b0};
        start_lanes[ahead_lane] = 1'b1;
        pause_frame[ahead_lane] = 1;
        pause_row[ahead_lane] = 1;
      end
      "sof_clear": begin
        // updates 1 and 4 clear flags that are set, update 6 finds none
        first_rows = 16;
        frames_to_send = 3;
        update_frame = '{0, 0, 0, 1, 1};
        update_row = '{5, 7, 11, 6, 10};
        update_rows = '{16, 16, 16, 8, 8, 8, 8};
        update_clear = 7'b101_0010;
        add_sof_error(0, 0, 2, 100);
        add_sof_error(2, 0, 3, 7);
        add_sof_error(1, 0, 9, 300);
        add_sof_error(3, 1, 4, 50);
      end
      "sof_hold": begin
        first_rows = 8;
        frames_to_send = 6;
        update_frame = '{0, 1, 2, 3, 4};
        update_row = '{2, 2, 2, 2, 2};
        update_rows = '{8, 16, 24, 8, 16, 8, 16};
        add_sof_error(1, 0, 1, 40);
        add_sof_error(3, 2, 5, 200);
        add_sof_error(0, 4, 0, 9);
      end
      "sof_capture": begin
        // every lane takes a beat in every cycle, so an error can be placed on an exact cycle
        first_rows = 32;
        frames_to_send = 1;
        data_mode = DATA_WORKLOAD;
        in_step = 1'b1;
        check_full_rate = 1'b1;
        sweep_flags = 1'b1;
      end
      "random": begin
        first_rows = 8 * (1 + random_below(3));
        frames_to_send = 4;
        valid_random = 1'b1;
        ready_random = seed % 2 == 0;
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        finish_run();
      end
    endcase

    // resets at their minimum lengths or longer
    #(0.3 * period_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_seen = 1'b1;
    fork
      begin
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
      end
      wait_cycles(20);
    join

    if (first_rows != 256)
      ring_access((random32() & 32'hffff_ff00) | 32'(first_rows / 8 - 1));
    @(negedge clk);
    rst_n = 1'b1;
    edges_after_release = 0;
    release_cycle = cycle;
    if (offer_at_release)
      lane_enable = '{default: 1'b1};
    if (first_rows != 256) begin
      wait_cycles(10);
      ring_update();
    end
    enable_lanes();

    case (test_name)
      "idle": begin
        wait_all_frames();
        idle_check(1500);
        for (int q = 0; q < LANES; q++)
          if (first_accept_cycle[q] != release_cycle + 5)
            report_error($sformatf("lane %0d took its first beat at rising edge %0d after rst_n release, expected 5",
                                   q, first_accept_cycle[q] - release_cycle));
        configure(8);
        ring_access(ring_written);
        frames_to_send = 2;
        wait_all_frames();
        idle_check(1500);
        configure(8);
        ring_access(ring_written);
      end
      "boundary": begin
        ring_access(random32() & 32'hffff_ff00);
        wait (frame_started[1]);
        if (lane_frame[3] != 0)
          report_error("bench: lane 3 left frame 0 before the update");
        ring_update();
        if (lane_frame[3] != 0)
          report_error("bench: lane 3 left frame 0 during the update");
        wait_all_frames();
        idle_check(200);
        configure(8);
        ring_access(ring_written);
        if (sof_error_expect != 4'b0011)
          report_error("bench: framing errors were not injected");
      end
      "leader": begin
        // each lane in turn starts the frame after an update alone
        for (int lane = 0; lane < LANES; lane++) begin
          while (!lanes_past_row(2 * lane, 2))
            wait_cycles(1);
          configure((lane % 2 == 0) ? 8 : 16);
          for (int q = 0; q < LANES; q++)
            if (lane_frame[q] != 2 * lane)
              report_error($sformatf("bench: lane %0d left frame %0d before the update ended", q, 2 * lane));
        end
        wait_all_frames();
        idle_check(300);
        for (int frame = 1; frame < frames_to_send; frame += 2)
          if (frame_rows[frame] != ((frame % 4 == 1) ? 8 : 16))
            report_error($sformatf("bench: frame %0d ran with %0d rows", frame, frame_rows[frame]));
      end
      "ahead": begin
        while (lane_frame[ahead_lane] != 1 || lane_row[ahead_lane] != 1)
          wait_cycles(1);
        configure(16);
        if (lane_frame[ahead_lane] != 1 || lane_row[ahead_lane] != 1 || lane_beat[ahead_lane] != 0)
          report_error($sformatf("bench: lane %0d left row 0 of frame 1 before the update ended", ahead_lane));
        for (int q = 0; q < LANES; q++)
          if (q != ahead_lane && first_accept_cycle[q] >= 0)
            report_error($sformatf("bench: lane %0d took a beat before the update", q));
        @(negedge clk);
        pause_frame[ahead_lane] = -1;
        lane_enable = '{default: 1'b1};
        wait_all_frames();
        idle_check(300);
        for (int frame = 0; frame < frames_to_send; frame++)
          if (frame_rows[frame] != ((frame < 2) ? 8 : 16))
            report_error($sformatf("bench: frame %0d ran with %0d rows", frame, frame_rows[frame]));
      end
      "sof_clear", "sof_hold", "sof_capture": begin
        flag_run_start = 1'b1;
        wait (flag_run_done);
      end
      "random": begin
        while (out_frame < frames_to_send) begin
          gap = 2000 + random_below(4000);
          while (gap > 0 && out_frame < frames_to_send) begin
            wait_cycles(100);
            gap -= 100;
          end
          if (lane_frame[0] < frames_to_send - 1)
            configure(8 * (1 + random_below(3)));
        end
        idle_check(300);
      end
      default: begin
        wait_all_frames();
        idle_check(300);
      end
    endcase

    if (test_name == "workload" || test_name == "staggered") begin
      row_cycles = mean_row_cycles(8, lane_global_row[0] - 1);
      if (test_name == "workload") begin
        $display("FIGURE row_cycles %0.1f", row_cycles);
        $display("FIGURE merge_lanes %0d", hmp_pkg::MERGE_LANES);
      end else begin
        $display("FIGURE row_cycles_staggered %0.1f", row_cycles);
      end
      if (row_cycles > 520.0)
        report_error($sformatf("mean row time %0.1f cycles, expected at most 520", row_cycles));
    end
    finish_run();
  end

endmodule
