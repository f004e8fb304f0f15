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
  int part = 0;
  int frames_to_send = 1;
  int data_mode = DATA_RANDOM;
  bit valid_random = 1'b0;
  bit ready_random = 1'b0;
  bit in_step = 1'b0;
  bit check_full_rate = 1'b0;
  longint max_cycles = 400000;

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
  longint ready_low_until = 0;
  int ready_percent = 100;
  longint last_ready_low = 0;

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
  logic [1:0] out_level = '0;
  logic [6:0] out_x = '0;
  logic [6:0] out_y = '0;
  logic [1023:0] out_bins = '0;
  int next_fine [LANES] = '{default: 0};
  int next_coarse [LANES] = '{default: 0};
  int next_in_step = 0;
  int output_wait = 0;
  longint last_progress_cycle = 0;

  // passing bus history
  logic [287:0] depth_history [3];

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
    $display("histograms checked %0d, frames %0d, cycles %0d", checked_histograms, out_frame, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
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
      if (sof_lane[e] == q && sof_frame[e] == frame && sof_row[e] == row && sof_beat[e] == beat)
        sof_error_expect[q] = 1'b1;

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
    offer = lane_enable[q] && lane_frame[q] < frames_to_send && cycle + 1 >= stall_until[q] && !(frame_start && config_hold) && !start_held(q);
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
    eof_count++;
    out_frame++;
    out_count = 0;
    next_fine = '{default: 0};
    next_coarse = '{default: 0};
    next_in_step = 0;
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
    @(negedge ring_clk);
    cfg_update = 1'b0;
    repeat (8) @(negedge ring_clk);
    config_rows = 8 * (int'(ring_written[4:0]) + 1);
    config_busy = 1'b0;
    config_hold = 1'b0;
    ring_expect[31:8] = {4'b0000, sof_error_expect, 16'(eof_count)};
    ring_frames_other = 16'(count_before);
  endtask

  task automatic configure(int rows);
    logic [31:0] value;
    value = random32();
    value[4:0] = 5'(rows / 8 - 1);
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
    sof_count++;
  endtask

  task automatic enable_lanes();
    @(negedge clk);
    lane_enable = '{default: 1'b1};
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

  // reset and scenario

  initial begin
    int first_rows;
    bit offer_at_release;
    real row_cycles;
    int gap;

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
        // each lane meets every length and every row kind once, and no two stalls overlap
        first_rows = 16;
        frames_to_send = 3;
        if (part == 0) begin
          add_stall(0, 0, 2, 7, 1);
          add_stall(2, 0, 3, 200, 1);
          add_stall(0, 0, 5, 0, 100);
          add_stall(2, 0, 9, 250, 10000);
          add_stall(2, 0, 15, 511, 100);
          add_stall(2, 1, 6, 64, 1000);
          add_stall(0, 1, 11, 333, 1000);
          add_stall(0, 1, 15, 100, 10000);
        end else begin
          add_stall(1, 0, 1, 17, 1);
          add_stall(3, 0, 4, 0, 100);
          add_stall(1, 0, 7, 300, 100);
          add_stall(3, 0, 11, 15, 10000);
          add_stall(3, 0, 15, 0, 1);
          add_stall(1, 1, 2, 130, 10000);
          add_stall(1, 1, 15, 511, 1000);
          add_stall(3, 2, 5, 480, 1000);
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
      ring_access((random32() & 32'hffff_ffe0) | 32'(first_rows / 8 - 1));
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
        ring_access(random32() & 32'hffff_ffe0);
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
