module hmp_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // run options
  string test_name = "core";
  int seed = 1;
  real clk_period = 1.0;
  real ring_period = 10.0;
  real ring_start = 3.0;
  bit setup_done = 1'b0;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_sample = 1'b0;
  logic ring_sample = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ring
  logic cfg_in = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_out;

  // lanes
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_ready;
  logic [127:0] fe_data [4];
  logic [3:0] fe_offset [4];
  logic [3:0] fe_sof = '0;

  // peak detector
  logic pd_valid;
  logic pd_ready = 1'b1;
  logic [255:0] pd_data;
  logic [1:0] pd_level;
  logic [6:0] pd_x;
  logic [6:0] pd_y;
  logic pd_last;
  logic pd_eof;

  // passing bus and scan
  logic [287:0] depth_in = '0;
  logic [287:0] depth_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  hmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "reset bench stopped");
  endtask

  // bench random numbers
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic real random_fraction();
    return 0.1 + 0.8 * real'(random32() % 1000) / 1000.0;
  endfunction

  // histogram model
  int unsigned data_salt;
  int unsigned offset_salt;
  int unsigned model_bins [64];

  function automatic int unsigned mix32(input int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic int unsigned raw_bin(input int frame, input int column, input int row, input int bin);
    int unsigned hash;
    hash = mix32(data_salt ^ {frame[9:0], column[7:0], row[7:0], bin[5:0]});
    // odd frames carry rare large counts so that sums saturate
    if (frame[0] && hash[31:28] == 4'h0)
      return 32'hf000 | (hash & 32'h0fff);
    return hash & 32'h03ff;
  endfunction

  function automatic int pixel_offset(input int frame, input int column, input int row);
    return int'(mix32(offset_salt ^ {frame[9:0], column[7:0], row[7:0], 6'd0}) & 32'hf);
  endfunction

  task automatic model_histogram(input int frame, input int level, input int x, input int y);
    int size;
    int offset;
    size = 2 << level;
    for (int bin = 0; bin < 64; bin++)
      model_bins[bin] = 0;
    for (int column = size * x; column < size * x + size; column++) begin
      for (int row = size * y; row < size * y + size; row++) begin
        offset = pixel_offset(frame, column, row);
        for (int bin = offset; bin < 64; bin++)
          model_bins[bin] += raw_bin(frame, column, row, bin - offset);
      end
    end
    for (int bin = 0; bin < 64; bin++)
      if (model_bins[bin] > 65535)
        model_bins[bin] = 65535;
  endtask

  // inputs change on falling edges and monitors sample 1 ps before each rising
  // edge, because the simulator may run a bench process before or after the design
  initial begin
    wait (setup_done);
    forever begin
      #(clk_period / 2.0 - 0.001);
      clk_sample = 1'b1;
      #0.001;
      clk_sample = 1'b0;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    wait (setup_done);
    #(ring_start - ring_period / 2.0);
    forever begin
      #(ring_period / 2.0 - 0.001);
      ring_sample = 1'b1;
      #0.001;
      ring_sample = 1'b0;
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  end

  function automatic real ring_phase(input real at);
    real since;
    since = at - ring_start;
    return since - ring_period * $floor(since / ring_period);
  endfunction

  // passing bus
  logic [287:0] depth_pipe [2];
  int depth_edges = 0;

  always @(posedge clk_sample) begin
    if (depth_edges >= 3 && depth_out !== depth_pipe[1])
      fail("depth_out is not depth_in of two cycles before");
    depth_pipe[1] = depth_pipe[0];
    depth_pipe[0] = depth_in;
    depth_edges++;
  end

  always @(negedge clk) begin
    for (int word = 0; word < 9; word++)
      depth_in[32 * word +: 32] = random32();
  end

  // port monitor
  bit monitor_armed = 1'b0;
  int since_release = -1;
  int epoch = 0;
  bit expect_first_beat = 1'b0;
  bit [3:0] lane_started = '0;
  int stall_cycles = 0;
  int lane_beats = 0;
  int pd_beats = 0;
  int accept_count [4] = '{0, 0, 0, 0};

  always @(negedge rst_n) begin
    lane_started = '0;
    #0.001;
    if (monitor_armed && (fe_ready !== 4'b0000 || pd_valid !== 1'b0))
      fail($sformatf("ready %b or pd_valid %b high just after rst_n fell", fe_ready, pd_valid));
  end

  always @(posedge clk_sample) begin
    bit moved;
    moved = 1'b0;
    if (!rst_n)
      since_release = -1;
    else
      since_release++;
    if (monitor_armed) begin
      if (!rst_n && (fe_ready !== 4'b0000 || pd_valid !== 1'b0))
        fail($sformatf("ready %b or pd_valid %b high with rst_n low", fe_ready, pd_valid));
      for (int lane = 0; lane < 4; lane++) begin
        if (fe_valid[lane] && fe_ready[lane]) begin
          moved = 1'b1;
          lane_beats++;
          accept_count[lane]++;
          if (!rst_n || since_release < 5)
            fail($sformatf("lane %0d transfer at edge %0d after rst_n release", lane, since_release));
          if (!lane_started[lane]) begin
            lane_started[lane] = 1'b1;
            if (expect_first_beat && since_release != 5)
              fail($sformatf("lane %0d first beat taken at edge %0d, expected edge 5", lane, since_release));
          end
        end
      end
      if (pd_valid && pd_ready)
        moved = 1'b1;
      if (rst_n && since_release >= 0 && since_release < 5 && pd_valid !== 1'b0)
        fail($sformatf("pd_valid high at edge %0d after rst_n release", since_release));
      if (expect_first_beat && since_release == 5) begin
        if ((fe_valid & fe_ready) !== 4'b1111)
          fail($sformatf("valid held across rst_n release but ready %b at edge 5", fe_ready));
        expect_first_beat = 1'b0;
      end
      if (rst_n && fe_valid != 4'b0000 && !moved)
        stall_cycles++;
      else
        stall_cycles = 0;
      if (stall_cycles > 20000)
        fail("no transfer for 20000 cycles with lanes offering beats");
    end
  end

  // a reset or request edge this close to a clock edge (ns) is taken as inside the
  // synchronizer's window, where either outcome is accepted
  real sync_window = 0.2;

  function automatic real ring_edge_after(input real at);
    return at - ring_phase(at) + ring_period;
  endfunction

  function automatic real clk_phase(input real at);
    real since;
    since = at - 0.5 * clk_period;
    return since - clk_period * $floor(since / clk_period);
  endfunction

  function automatic real clk_edge_after(input real at);
    return at - clk_phase(at) + clk_period;
  endfunction

  // true when the first ring_clk edge after this time may take it or miss it
  function automatic bit near_ring_edge(input real at);
    return ring_edge_after(at + sync_window) > ring_edge_after(at - 0.0005) + 0.5 * ring_period;
  endfunction

  // ring reset monitor
  // a fall in the picosecond between a sample and its edge starts the count at one, because
  // that sample has already passed
  int ring_edges_in_reset = 0;
  int ring_clear_edges = 2;

  always @(negedge ring_rst_n) begin
    ring_edges_in_reset = ring_phase($realtime) > ring_period - 0.001 ? 1 : 0;
    ring_clear_edges = near_ring_edge($realtime) ? 3 : 2;
  end

  always @(posedge ring_sample) begin
    if (!ring_rst_n) begin
      if (monitor_armed && ring_edges_in_reset >= ring_clear_edges && cfg_out !== 1'b0)
        fail($sformatf("cfg_out not cleared %0d ring_clk edges after ring_rst_n fell", ring_edges_in_reset));
      ring_edges_in_reset++;
    end
  end

  // output scoreboard
  int out_frame = -1;
  int out_count = 0;
  int level_count [3];
  int level_max_y [3];
  bit seen_2x2 [16384];
  bit seen_4x4 [4096];
  bit seen_8x8 [1024];
  int beat_index = 0;
  logic [1:0] hist_level;
  logic [6:0] hist_x;
  logic [6:0] hist_y;
  logic [255:0] hist_beats [4];
  int eof_count = 0;
  real last_eof_time = -100.0;
  int frame_rows [int];
  bit hold_eof = 1'b0;
  bit hold_request = 1'b0;
  bit eof_waiting = 1'b0;
  int frame_total = 672;

  task automatic scoreboard_clear();
    out_count = 0;
    beat_index = 0;
    for (int level = 0; level < 3; level++) begin
      level_count[level] = 0;
      level_max_y[level] = -1;
    end
    for (int index = 0; index < 16384; index++)
      seen_2x2[index] = 1'b0;
    for (int index = 0; index < 4096; index++)
      seen_4x4[index] = 1'b0;
    for (int index = 0; index < 1024; index++)
      seen_8x8[index] = 1'b0;
  endtask

  always @(negedge rst_n) begin
    out_frame = -1;
    eof_count = 0;
    eof_waiting = 1'b0;
    scoreboard_clear();
  end

  task automatic check_histogram();
    int level;
    int x;
    int y;
    int got;
    level = int'(hist_level);
    x = int'(hist_x);
    y = int'(hist_y);
    if (out_frame < 0)
      fail($sformatf("histogram level %0d (%0d,%0d) with no frame in progress", level, x, y));
    case (level)
      0: begin
        if (seen_2x2[128 * y + x])
          fail($sformatf("frame %0d 2x2 (%0d,%0d) sent twice", out_frame, x, y));
        seen_2x2[128 * y + x] = 1'b1;
      end
      1: begin
        if (x > 63 || y > 63)
          fail($sformatf("frame %0d 4x4 coordinate (%0d,%0d) out of range", out_frame, x, y));
        if (seen_4x4[64 * y + x])
          fail($sformatf("frame %0d 4x4 (%0d,%0d) sent twice", out_frame, x, y));
        seen_4x4[64 * y + x] = 1'b1;
      end
      2: begin
        if (x > 31 || y > 31)
          fail($sformatf("frame %0d 8x8 coordinate (%0d,%0d) out of range", out_frame, x, y));
        if (seen_8x8[32 * y + x])
          fail($sformatf("frame %0d 8x8 (%0d,%0d) sent twice", out_frame, x, y));
        seen_8x8[32 * y + x] = 1'b1;
      end
      default: fail($sformatf("pd_level %0d", level));
    endcase
    level_count[level]++;
    if (y > level_max_y[level])
      level_max_y[level] = y;
    out_count++;
    model_histogram(out_frame, level, x, y);
    for (int bin = 0; bin < 64; bin++) begin
      got = int'(hist_beats[bin / 16][16 * (bin % 16) +: 16]);
      if (got != int'(model_bins[bin]))
        fail($sformatf("frame %0d level %0d (%0d,%0d) bin %0d is %0d, expected %0d",
                       out_frame, level, x, y, bin, got, model_bins[bin]));
    end
  endtask

  task automatic close_frame();
    int rows;
    rows = level_count[0] / 64;
    if (rows < 8 || rows % 8 != 0 || level_count[0] != 64 * rows || level_count[1] != 16 * rows ||
        level_count[2] != 4 * rows)
      fail($sformatf("frame %0d ended with %0d/%0d/%0d histograms", out_frame,
                     level_count[0], level_count[1], level_count[2]));
    if (level_max_y[0] != rows / 2 - 1 || level_max_y[1] != rows / 4 - 1 || level_max_y[2] != rows / 8 - 1)
      fail($sformatf("frame %0d of %0d rows has region rows up to %0d/%0d/%0d", out_frame, rows,
                     level_max_y[0], level_max_y[1], level_max_y[2]));
    frame_rows[out_frame] = rows;
    eof_count++;
    last_eof_time = $realtime;
    eof_waiting = 1'b0;
    out_frame++;
    scoreboard_clear();
  endtask

  always @(posedge clk_sample) begin
    if (rst_n && pd_valid && pd_ready) begin
      pd_beats++;
      if (beat_index == 0) begin
        hist_level = pd_level;
        hist_x = pd_x;
        hist_y = pd_y;
      end else if (pd_level !== hist_level || pd_x !== hist_x || pd_y !== hist_y) begin
        fail("level or coordinate changed within a histogram");
      end
      if (pd_last !== (beat_index == 3))
        fail($sformatf("pd_last %b on beat %0d", pd_last, beat_index));
      if (pd_eof && beat_index != 3)
        fail($sformatf("pd_eof on beat %0d", beat_index));
      hist_beats[beat_index] = pd_data;
      if (beat_index == 3) begin
        beat_index = 0;
        check_histogram();
        if (pd_eof)
          close_frame();
      end else begin
        beat_index++;
        // hold the eof beat of the frame for a status read
        if (hold_eof && beat_index == 3 && out_count == frame_total - 1) begin
          hold_request = 1'b1;
          eof_waiting = 1'b1;
        end
      end
    end
  end

  always @(negedge clk) begin
    if (hold_request) begin
      pd_ready = 1'b0;
      hold_request = 1'b0;
    end
  end

  // lane drivers
  int next_frame = 0;
  int open_frame = -1;
  int open_rows = 0;
  int error_frame = -1;
  int error_lane = 0;
  int error_beat = 0;

  task automatic lane_rows(input int lane, input int frame, input int first_row, input int rows,
                           input int start_delay, input int idle_percent);
    int my_epoch;
    int pair;
    int word;
    int column;
    int taken;
    my_epoch = epoch;
    @(negedge clk);
    repeat (start_delay) @(negedge clk);
    for (int row = first_row; row < first_row + rows; row++) begin
      for (int beat = 0; beat < 512; beat++) begin
        pair = beat / 16;
        word = (beat % 16) / 2;
        column = 64 * lane + 2 * pair + (beat % 2);
        while (idle_percent > 0 && random_range(0, 99) < idle_percent) begin
          fe_valid[lane] = 1'b0;
          fe_data[lane] = {random32(), random32(), random32(), random32()};
          fe_sof[lane] = 1'(random32());
          @(negedge clk);
          if (epoch != my_epoch)
            return;
        end
        for (int bin = 0; bin < 8; bin++)
          fe_data[lane][16 * bin +: 16] = 16'(raw_bin(frame, column, row, 8 * word + bin));
        fe_offset[lane] = (word == 0) ? 4'(pixel_offset(frame, column, row)) : 4'(random32());
        fe_sof[lane] = (row == 0 && beat == 0) ^ (frame == error_frame && lane == error_lane && row == 0 && beat == error_beat);
        fe_valid[lane] = 1'b1;
        taken = accept_count[lane];
        do begin
          @(negedge clk);
          if (epoch != my_epoch)
            return;
        end while (accept_count[lane] == taken);
      end
    end
    fe_valid[lane] = 1'b0;
    fe_data[lane] = {random32(), random32(), random32(), random32()};
    fe_offset[lane] = 4'(random32());
    fe_sof[lane] = 1'(random32());
  endtask

  task automatic send_rows(input int frame, input int first_row, input int rows, input int skew,
                           input int idle_percent);
    int delay [4];
    if (out_frame < 0)
      out_frame = frame;
    delay[0] = 0;
    for (int lane = 1; lane < 4; lane++)
      delay[lane] = skew > 0 ? random_range(0, skew) : 0;
    fork
      lane_rows(0, frame, first_row, rows, delay[0], idle_percent);
      lane_rows(1, frame, first_row, rows, delay[1], idle_percent);
      lane_rows(2, frame, first_row, rows, delay[2], idle_percent);
      lane_rows(3, frame, first_row, rows, delay[3], idle_percent);
    join
  endtask

  task automatic lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      fe_valid[lane] = 1'b0;
      fe_sof[lane] = 1'b0;
    end
  endtask

  // frames
  task automatic wait_frame_end(input int frame, input int cycles, output bit ended);
    ended = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (frame_rows.exists(frame)) begin
        ended = 1'b1;
        return;
      end
    end
  endtask

  function automatic bit [2:0] rows_set(input int rows);
    return rows == 8 ? 3'b001 : rows == 16 ? 3'b010 : 3'b100;
  endfunction

  // rows go eight at a time until the frame ends; a frame still open after 16 rows
  // is taken as the 256-row reset configuration and is left for the next reset to drop
  task automatic run_frame(input bit [2:0] allowed, input int skew, output int rows);
    int frame;
    bit ended;
    frame = next_frame;
    next_frame++;
    rows = 0;
    for (int step = 0; step < 2 && rows == 0; step++) begin
      send_rows(frame, 8 * step, 8, skew, 0);
      wait_frame_end(frame, 1200, ended);
      if (ended) begin
        rows = frame_rows[frame];
        if (rows != 8 * (step + 1))
          fail($sformatf("frame %0d ended after %0d rows with %0d rows sent", frame, rows, 8 * (step + 1)));
      end else if (out_count != 84 * 8 * (step + 1)) begin
        fail($sformatf("frame %0d has %0d histograms (%0d/%0d/%0d) after %0d rows, expected %0d", frame,
                       out_count, level_count[0], level_count[1], level_count[2], 8 * (step + 1),
                       84 * 8 * (step + 1)));
      end
    end
    if (rows == 0) begin
      rows = 256;
      open_frame = frame;
      open_rows = 16;
    end
    if ((rows_set(rows) & allowed) == 3'b000)
      fail($sformatf("frame %0d used %0d rows (256 stands for more than 16), allowed set %b of 256/16/8",
                     frame, rows, allowed));
    $display("frame %0d: %0d rows", frame, rows);
  endtask

  // ring access
  real update_edge_time;
  real expected_edge = -1.0;

  task automatic ring_exchange(input logic [31:0] word, output logic [31:0] read);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      @(negedge ring_clk);
      read[bit_index] = cfg_out;
      cfg_shift = 1'b1;
      cfg_in = word[bit_index];
    end
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_in = 1'(random32());
  endtask

  task automatic ring_update_edge();
    @(negedge ring_clk);
    cfg_update = 1'b1;
    cfg_shift = 1'b0;
    @(posedge ring_clk);
    update_edge_time = $realtime;
    if (expected_edge >= 0.0 && (update_edge_time - expected_edge > 0.002 || expected_edge - update_edge_time > 0.002))
      fail($sformatf("bench timing: update edge at %0t, expected %0t", update_edge_time, expected_edge));
    expected_edge = -1.0;
    @(negedge ring_clk);
    cfg_update = 1'b0;
  endtask

  task automatic ring_update();
    ring_update_edge();
    repeat (8) @(posedge ring_clk);
  endtask

  // the update edge is the rising edge after the next falling one
  function automatic real update_lead(input real offset);
    real now;
    real phase;
    real edge_time;
    now = $realtime;
    phase = ring_phase(now);
    if (phase > ring_period - 0.0005)
      phase -= ring_period;
    edge_time = now - phase + ring_period;
    if (phase > ring_period / 2.0 - 0.0005)
      edge_time += ring_period;
    expected_edge = edge_time;
    if (edge_time + offset < now)
      $fatal(1, "bench timing: offset before now");
    return edge_time + offset - now;
  endfunction

  // bits 7:6 are reserved and written as 0, and bit 5 clears the framing flags at the capture
  function automatic logic [31:0] config_word(input int rows, input bit sof_clear = 1'b0);
    logic [31:0] word;
    word = random32();
    word[7:0] = {2'b00, sof_clear, 5'(rows / 8 - 1)};
    return word;
  endfunction

  task automatic write_config(input int rows);
    logic [31:0] read;
    ring_exchange(config_word(rows), read);
    ring_update();
  endtask

  task automatic read_status(input int rows);
    logic [31:0] word;
    logic [31:0] read;
    int low;
    int high;
    word = config_word(rows);
    ring_exchange(word, read);
    ring_update_edge();
    low = eof_count;
    if ($realtime - last_eof_time < 4.0 * clk_period && low > 0)
      low--;
    repeat (8) @(posedge ring_clk);
    high = eof_count;
    ring_exchange(word, read);
    if (read[7:0] !== word[7:0] || read[31:24] !== 8'h00)
      fail($sformatf("status word %h, expected configuration byte %h and zero flags", read, word[7:0]));
    if (int'(read[23:8]) < low || int'(read[23:8]) > high)
      fail($sformatf("frames completed read %0d, expected %0d to %0d", read[23:8], low, high));
  endtask

  // resets
  real reset_time;

  // random clk phase, kept 0.3 ns from ring edges so that the release edge count is not a race
  task automatic assert_resets(input bit core, input bit ring);
    @(posedge clk);
    #(random_fraction() * clk_period);
    if (ring && (ring_phase($realtime) < 0.3 || ring_phase($realtime) > ring_period - 0.3))
      #0.6;
    reset_time = $realtime;
    if (ring)
      ring_rst_n = 1'b0;
    if (core) begin
      rst_n = 1'b0;
      epoch++;
      open_frame = -1;
    end
  endtask

  task automatic release_core();
    #(reset_time + 16.0 * clk_period - $realtime);
    rst_n = 1'b1;
  endtask

  real ring_release_time;

  task automatic release_ring();
    #(reset_time + 4.0 * ring_period - $realtime);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
  endtask

  // the host's first shift or update goes on edge 4 after release, or on edge 5 when the
  // release came inside the synchronizer's window of edge 1
  task automatic wait_ring_ready();
    repeat (near_ring_edge(ring_release_time) ? 4 : 3) @(posedge ring_clk);
  endtask

  task automatic release_both();
    fork
      release_core();
      release_ring();
    join
  endtask

  // a new frame offered from inside rst_n; its first beat must go at edge 5
  task automatic restart_lanes(input int rows);
    int frame;
    @(posedge clk);
    frame = next_frame;
    next_frame++;
    expect_first_beat = 1'b1;
    send_rows(frame, 0, rows, 0, 0);
    open_frame = frame;
    open_rows = rows;
  endtask

  // a reset swept against the update edge that would fall on a clk edge, or on the monitors'
  // sample just before it, is moved 3 ps later so that every simulator orders it the same way
  task automatic clear_of_clk_edge();
    real phase;
    phase = clk_phase($realtime);
    if (phase < 0.0005 || phase > clk_period - 0.0015)
      #0.003;
  endtask

  task automatic idle_core_reset();
    assert_resets(1'b1, 1'b0);
    release_core();
    lanes_idle();
  endtask

  // traffic of the open frame, or of a new frame, cut by a reset
  task automatic traffic_then_reset(input bit core, input bit ring, input int rows);
    int frame;
    int first;
    if (open_frame >= 0) begin
      frame = open_frame;
      first = open_rows;
      open_rows += 8;
      rows = 8;
    end else begin
      frame = next_frame;
      next_frame++;
      first = 0;
    end
    fork
      send_rows(frame, first, rows, 2, 0);
      begin
        repeat (random_range(50, 3600)) @(posedge clk);
        assert_resets(core, ring);
      end
    join
  endtask

  // shifts on release edges 1 to 3 must be ignored and the exchange from edge 4 taken whole,
  // with the release clear of the synchronizer's window
  task automatic ring_release_check(input int rows);
    logic [31:0] probe;
    logic [31:0] word;
    logic [31:0] read;
    cfg_shift = 1'b1;
    cfg_in = 1'b1;
    release_ring();
    if (near_ring_edge(ring_release_time))
      $fatal(1, "bench timing: ring_rst_n released inside the window of edge 1");
    repeat (3) @(posedge ring_clk);

    // bit 0 of the probe is set, so that a lost shift on edge 4 shows in the read-back
    probe = random32() | 32'h1;
    ring_exchange(probe, read);
    if (read !== 32'h0)
      fail($sformatf("ring read %h after ring_rst_n, the ring was not cleared or a shift before edge 4 was taken", read));
    word = config_word(rows);
    ring_exchange(word, read);
    if (read !== probe)
      fail($sformatf("ring read %h after writing %h from release edge 4", read, probe));
    ring_update();
  endtask

  task automatic power_up();
    lanes_idle();
    #0.2;
    reset_time = $realtime;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.001;
    monitor_armed = 1'b1;
    release_both();
    wait_ring_ready();
  endtask

  // rst_n alone
  task automatic test_core();
    int rows;
    bit ended;
    real offsets [7] = '{-5.3, 0.3, 1.3, 2.3, 3.3, 6.3, 12.3};

    write_config(8);
    run_frame(3'b001, 0, rows);
    read_status(8);

    // mid-traffic, at its minimum length
    for (int pass = 0; pass < 4; pass++) begin
      traffic_then_reset(1'b1, 1'b0, 8);
      if (pass % 2 == 0) begin
        fork
          restart_lanes(16);
          release_core();
        join
        wait_frame_end(open_frame, 1200, ended);
        if (ended || out_count != 84 * 16)
          fail($sformatf("frame after rst_n ended (%0b) or has %0d histograms after 16 rows, expected 256 rows",
                         ended, out_count));
        $display("frame %0d: more than 16 rows after rst_n", open_frame);
      end else begin
        release_core();
        lanes_idle();
        write_config(8);
        run_frame(3'b001, 2, rows);
        read_status(8);
      end
    end

    // across the update handshake
    foreach (offsets[point]) begin
      logic [31:0] read;
      ring_exchange(config_word(8), read);
      fork
        ring_update();
        begin
          #(update_lead(offsets[point] * clk_period));
          clear_of_clk_edge();
          reset_time = $realtime;
          rst_n = 1'b0;
          epoch++;
          open_frame = -1;
          release_core();
        end
      join
      run_frame(offsets[point] < 1.5 ? 3'b001 : 3'b101, 0, rows);
      $display("rst_n at %0.1f cycles from the update edge: %0d rows", offsets[point], rows);
    end

    idle_core_reset();
    write_config(8);
    run_frame(3'b001, 1, rows);
    read_status(8);
  endtask

  // outcomes of an update near a reset, bit 1 for the update applied and bit 0 for it lost
  function automatic bit [1:0] ring_outcomes(input real fall, input real update_edge);
    bit [1:0] outcomes;
    outcomes[1] = ring_edge_after(fall + sync_window) > update_edge - 0.5 * ring_period;
    outcomes[0] = ring_edge_after(fall - 0.0005) < update_edge - 0.5 * ring_period;
    return outcomes;
  endfunction

  // both resets fall together. The update applies when its request is still high at edge 2
  // after rst_n's release. The request clears on the first ring_clk edge after the fall, but an
  // update taken on that edge keeps it one edge longer, and the status load on the third edge
  // after the update edge clears it when that comes first
  function automatic bit [1:0] both_outcomes(input real fall, input real update_edge);
    bit [1:0] taken;
    real first_early;
    real first_late;
    real request_early;
    real request_late;
    real release_time;
    real edge_2_early;
    real edge_2_late;
    bit [1:0] outcomes;

    taken = ring_outcomes(fall, update_edge);
    outcomes = {1'b0, taken[0]};
    if (taken[1]) begin
      first_early = ring_edge_after(fall - 0.0005);
      first_late = ring_edge_after(fall + sync_window);
      // after a fall before edge U-1 the update is taken only when the reset comes one edge late
      if (first_early < update_edge - 0.5 * ring_period)
        first_early = first_late;
      request_early = first_early;
      request_late = first_late;
      if (request_early < update_edge + ring_period)
        request_early = update_edge + ring_period;
      if (request_late < update_edge + ring_period)
        request_late = update_edge + ring_period;
      if (request_early > update_edge + 3.0 * ring_period)
        request_early = update_edge + 3.0 * ring_period;
      if (request_late > update_edge + 3.0 * ring_period)
        request_late = update_edge + 3.0 * ring_period;

      release_time = fall + 16.0 * clk_period;
      edge_2_early = clk_edge_after(release_time - 0.0005) + 2.0 * clk_period;
      edge_2_late = clk_edge_after(release_time + sync_window) + 2.0 * clk_period;
      outcomes[1] = request_late > edge_2_early - sync_window;
      outcomes[0] = outcomes[0] | (request_early < edge_2_late + sync_window);
    end
    return outcomes;
  endfunction

  function automatic string outcome_name(input bit [1:0] outcomes);
    return outcomes == 2'b10 ? "applied" : outcomes == 2'b01 ? "lost" : "either";
  endfunction

  // ring_rst_n alone
  task automatic test_ring();
    int rows;
    int old_rows;
    int new_rows;
    bit ended;
    real offsets [10] = '{-13.3, -10.3, -9.7, -0.3, 0.2, 1.2, 2.2, 3.2, 8.2, 25.2};
    int applied_points;
    int lost_points;
    logic [31:0] word;
    logic [31:0] read;

    write_config(8);
    run_frame(3'b001, 0, rows);
    old_rows = 8;

    // fourth edge after release, during traffic
    for (int pass = 0; pass < 1; pass++) begin
      int frame;
      new_rows = old_rows == 8 ? 16 : 8;
      frame = next_frame;
      next_frame++;
      fork
        send_rows(frame, 0, old_rows, 0, 0);
        begin
          repeat (random_range(100, 2000)) @(posedge clk);
          assert_resets(1'b0, 1'b1);
          ring_release_check(new_rows);
        end
      join
      wait_frame_end(frame, 1200, ended);
      if (!ended || frame_rows[frame] != old_rows)
        fail("ring_rst_n or the update changed the running frame");
      run_frame(rows_set(new_rows), 0, rows);
      old_rows = new_rows;
    end

    // shift on the edge after the fall
    word = random32() | 32'h2;
    ring_exchange(word, read);
    @(negedge ring_clk);
    cfg_shift = 1'b1;
    cfg_in = 1'b0;
    #(1.0 + 3.0 * random_fraction());
    reset_time = $realtime;
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    if (cfg_out !== word[1])
      fail($sformatf("cfg_out %b after a shift on the first edge of ring_rst_n, expected ring bit 1 (%b)", cfg_out, word[1]));
    release_ring();
    wait_ring_ready();
    ring_exchange(random32(), read);
    if (read !== 32'h0)
      fail($sformatf("ring read %h after ring_rst_n with a shift on its first edge", read));

    // across the update handshake, in ns from the update edge
    applied_points = 0;
    lost_points = 0;
    foreach (offsets[point]) begin
      bit [1:0] outcomes;
      new_rows = old_rows == 8 ? 16 : 8;
      ring_exchange(config_word(new_rows), read);
      fork
        ring_update();
        begin
          #(update_lead(offsets[point]));
          reset_time = $realtime;
          ring_rst_n = 1'b0;
          release_ring();
        end
      join
      outcomes = ring_outcomes(reset_time, update_edge_time);
      applied_points += outcomes == 2'b10;
      lost_points += outcomes == 2'b01;
      wait_ring_ready();
      ring_exchange(random32(), read);
      if (read !== 32'h0)
        fail($sformatf("ring read %h after ring_rst_n at %0.1f ns from the update edge", read, offsets[point]));
      run_frame((outcomes[1] ? rows_set(new_rows) : 3'b000) | (outcomes[0] ? rows_set(old_rows) : 3'b000), 0, rows);
      $display("ring_rst_n at %0.1f ns from the update edge: %0d rows (%0d before, %0d written, expected %s)",
               offsets[point], rows, old_rows, new_rows, outcome_name(outcomes));
      new_rows = rows == 8 ? 16 : 8;
      write_config(new_rows);
      run_frame(rows_set(new_rows), 0, rows);
      old_rows = new_rows;
    end
    if (applied_points == 0 || lost_points == 0)
      $fatal(1, "bench timing: %0d offsets pin the update applied and %0d pin it lost", applied_points, lost_points);
    read_status(old_rows);
  endtask

  // both resets together
  task automatic test_both();
    int rows;
    bit ended;
    logic [31:0] read;
    real offsets [11] = '{-13.3, -10.3, -9.7, -3.3, 0.3, 1.3, 2.3, 4.3, 10.3, 12.3, 20.3};
    int applied_points;
    int lost_points;

    write_config(8);
    run_frame(3'b001, 0, rows);

    // mid-traffic, with 8 rows in the shadow
    for (int pass = 0; pass < 3; pass++) begin
      traffic_then_reset(1'b1, 1'b1, 8);
      fork
        restart_lanes(8);
        release_core();
        if (pass != 1)
          ring_release_check(8);
        else
          release_ring();
      join
      wait_frame_end(open_frame, 1200, ended);
      if (ended || out_count != 84 * 8)
        fail($sformatf("frame after both resets ended (%0b) or has %0d histograms after 8 rows, expected 256 rows",
                       ended, out_count));
      $display("frame %0d: more than 8 rows after both resets", open_frame);
    end

    // across the update handshake, in ns from the update edge
    applied_points = 0;
    lost_points = 0;
    foreach (offsets[point]) begin
      bit [1:0] outcomes;
      ring_exchange(config_word(8), read);
      fork
        ring_update();
        begin
          #(update_lead(offsets[point]));
          clear_of_clk_edge();
          reset_time = $realtime;
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          epoch++;
          open_frame = -1;
          release_both();
        end
      join
      outcomes = both_outcomes(reset_time, update_edge_time);
      applied_points += outcomes == 2'b10;
      lost_points += outcomes == 2'b01;
      wait_ring_ready();
      ring_exchange(random32(), read);
      if (read !== 32'h0)
        fail($sformatf("ring read %h after both resets at %0.1f ns from the update edge", read, offsets[point]));
      run_frame({outcomes[0], 1'b0, outcomes[1]}, 0, rows);
      $display("both resets at %0.1f ns from the update edge: %0s rows, expected %s", offsets[point],
               rows == 256 ? "more than 16" : "8", outcome_name(outcomes));
    end
    // the update can outlast both resets only when it is taken on the first ring_clk edge after
    // the fall and edge 2 after rst_n's release, 18 or 19 clk cycles after the fall, comes before
    // the edge after that one, at most two ring_clk cycles after the fall
    if (lost_points == 0 || (applied_points == 0 && 19.0 * clk_period + sync_window < 2.0 * ring_period))
      $fatal(1, "bench timing: %0d offsets pin the update applied and %0d pin it lost", applied_points, lost_points);

    idle_core_reset();
    write_config(16);
    run_frame(3'b010, 1, rows);
    read_status(16);
  endtask

  // each reset alone after 1 to 4 updates
  task automatic test_updates();
    int rows;
    int last_rows;
    bit ended;
    for (int updates = 1; updates <= 4; updates++) begin
      for (int core = 0; core < 2; core++) begin
        assert_resets(1'b1, 1'b1);
        release_both();
        lanes_idle();
        wait_ring_ready();
        for (int update = 1; update <= updates; update++) begin
          last_rows = update % 2 == 1 ? 8 : 16;
          write_config(last_rows);
        end
        if (core == 0) begin
          repeat (random_range(1, 20)) @(posedge clk);
          assert_resets(1'b0, 1'b1);
          release_ring();
          wait_ring_ready();
          run_frame(rows_set(last_rows), 0, rows);
          read_status(last_rows);
          $display("ring_rst_n after %0d updates: %0d rows", updates, rows);
        end else begin
          traffic_then_reset(1'b1, 1'b0, last_rows);
          fork
            restart_lanes(16);
            release_core();
          join
          wait_frame_end(open_frame, 1200, ended);
          if (ended || out_count != 84 * 16)
            fail($sformatf("rst_n after %0d updates: frame ended (%0b) or has %0d histograms after 16 rows, expected 256 rows",
                           updates, ended, out_count));
          $display("rst_n after %0d updates: more than 16 rows", updates);
        end
      end
    end
  endtask

  // ring writes against frame starts
  task automatic test_writes();
    int rows;
    int old_rows;
    int new_rows;
    bit ended;
    logic [31:0] read;

    write_config(8);
    run_frame(3'b001, 0, rows);
    old_rows = 8;

    // mid-frame
    for (int pass = 0; pass < 2; pass++) begin
      int frame;
      new_rows = old_rows == 8 ? 16 : 8;
      frame = next_frame;
      next_frame++;
      fork
        send_rows(frame, 0, old_rows, 3, pass % 2 == 0 ? 0 : 20);
        begin
          #(real'(random_range(100, 3000)) * clk_period + random_fraction() * ring_period);
          write_config(new_rows);
        end
      join
      wait_frame_end(frame, 1200, ended);
      if (!ended || frame_rows[frame] != old_rows)
        fail("a mid-frame update changed the running frame");
      run_frame(rows_set(new_rows), 0, rows);
      old_rows = new_rows;
    end

    // first beat from one cycle before the update edge to four after
    for (int point = 0; point < 6; point++) begin
      int lead;
      new_rows = old_rows == 8 ? 16 : 8;
      ring_exchange(config_word(new_rows), read);
      lead = point - 1;
      fork
        ring_update();
        begin
          #(update_lead(real'(lead) * clk_period + random_fraction() * clk_period));
          run_frame(rows_set(old_rows) | rows_set(new_rows), 3, rows);
        end
      join
      $display("frame start %0d cycles after the update edge: %0d rows (%0d before, %0d written)",
               lead, rows, old_rows, new_rows);
      run_frame(rows_set(new_rows), 0, rows);
      old_rows = new_rows;
    end
    read_status(old_rows);
  endtask

  // the eof beat of every frame is held and taken at a swept distance from the
  // update edge of a status read; the count passes 0x00ff at frame 256
  task automatic test_status(input int frames);
    int delta;
    int boundary;
    bit boundary_found;
    int low;
    int old_reads;
    int new_reads;
    logic [31:0] word;
    logic [31:0] read;

    write_config(8);
    hold_eof = 1'b1;
    boundary = 0;
    boundary_found = 1'b0;
    old_reads = 0;
    new_reads = 0;
    fork
      for (int index = 0; index < frames; index++) begin
        send_rows(next_frame, 0, 8, 0, 0);
        next_frame++;
      end
      for (int index = 0; index < frames; index++) begin
        word = config_word(8);
        ring_exchange(word, read);
        wait (eof_waiting === 1'b1);
        if (boundary_found && (eof_count == 255 || eof_count == 15))
          delta = boundary;
        else if (boundary_found && (eof_count == 127 || eof_count == 31))
          delta = boundary - 1;
        else
          delta = index % 14 - 3;
        fork
          ring_update_edge();
          begin
            #(update_lead(real'(delta) * clk_period + 0.5 * clk_period));
            @(negedge clk);
            low = eof_count;
            pd_ready = 1'b1;
          end
        join
        repeat (8) @(posedge ring_clk);
        ring_exchange(word, read);
        if (read[7:0] !== word[7:0] || read[31:24] !== 8'h00)
          fail($sformatf("status word %h", read));
        if (int'(read[23:8]) == low) begin
          old_reads++;
          if (!boundary_found || delta < boundary)
            boundary = delta;
          boundary_found = 1'b1;
        end else if (int'(read[23:8]) == low + 1) begin
          new_reads++;
        end else begin
          fail($sformatf("frames completed read %h across the change from %h to %h", read[23:8],
                         16'(low), 16'(low + 1)));
        end
        if (low == 255)
          $display("status read across 0x00ff to 0x0100, %0d cycles from the update edge: %h", delta,
                   read[23:8]);
      end
    join
    hold_eof = 1'b0;
    $display("status reads: %0d before and %0d after the count changed", old_reads, new_reads);
    if (frames > 256 && eof_count <= 256)
      fail("frame count did not pass 0x0100");
  endtask

  // a framing error early in a frame, then a clearing update with ring_rst_n asserted in one
  // cycle from the capture to the status load, which loses the status and the cleared flag. The
  // case after the last cycle has no ring reset and reads the flag
  task automatic test_clear_ring();
    int rows;
    int cases;
    int frame;
    int lane;
    int taken;
    bit ended;
    bit window_left;
    real load_time;
    logic [31:0] word;
    logic [31:0] read;

    write_config(8);
    run_frame(3'b001, 0, rows);
    cases = 0;
    window_left = 1'b0;
    for (int point = 0; !window_left; point++) begin
      frame = next_frame;
      next_frame++;
      lane = point % 4;
      error_frame = frame;
      error_lane = lane;
      error_beat = random_range(1, 255);
      taken = accept_count[lane];
      fork
        send_rows(frame, 0, 8, 0, 0);
        begin
          wait (accept_count[lane] > taken + error_beat);
          repeat (20) @(posedge clk);
          ring_exchange(config_word(8), read);
          ring_update();
          word = config_word(8, 1'b1);
          ring_exchange(word, read);
          if (read[27:24] !== 4'(1 << lane))
            fail($sformatf("flags %b before the clearing update, expected lane %0d alone", read[27:24], lane));

          // the capture is the third clk edge after the update edge, the load the third
          // ring_clk edge after the capture
          fork
            ring_update_edge();
            begin
              wait (cfg_update === 1'b1);
              @(posedge ring_clk);
              load_time = $realtime + 3.0 * ring_period;
              repeat (3) @(posedge clk);
              #((real'(point) + 0.5) * clk_period);
              if ($realtime < load_time - 0.1) begin
                reset_time = $realtime;
                ring_rst_n = 1'b0;
                cases++;
              end else begin
                window_left = 1'b1;
              end
            end
          join

          if (!window_left) begin
            release_ring();
            wait_ring_ready();
            ring_exchange(config_word(8), read);
            if (read !== 32'h0)
              fail($sformatf("ring read %h after ring_rst_n, %0d cycles after the clearing capture", read, point));
            word = config_word(8);
            ring_update();
            ring_exchange(word, read);
            if (read[27:24] !== 4'b0000)
              fail($sformatf("flags %b after ring_rst_n %0d cycles after the clearing capture, expected the cleared flag lost",
                             read[27:24], point));
          end else begin
            repeat (8) @(posedge ring_clk);
            ring_exchange(config_word(8), read);
            if (read[27:24] !== 4'(1 << lane) || read[7:0] !== word[7:0])
              fail($sformatf("status word %h after a clearing update, expected lane %0d's flag and configuration byte %h",
                             read, lane, word[7:0]));
            word = config_word(8);
            ring_update();
            ring_exchange(word, read);
            if (read[27:24] !== 4'b0000)
              fail($sformatf("flags %b after a clearing update and another, expected none", read[27:24]));
          end
          if (int'(read[23:8]) != eof_count)
            fail($sformatf("frames completed read %0d, expected %0d", read[23:8], eof_count));
        end
      join
      wait_frame_end(frame, 1200, ended);
      if (!ended || frame_rows[frame] != 8)
        fail($sformatf("frame %0d with a framing error did not end after 8 rows", frame));
    end
    error_frame = -1;
    $display("ring_rst_n in each of %0d cycles from the clearing capture to the status load", cases);
    if (cases < int'(3.0 * ring_period / clk_period) - 4)
      fail($sformatf("ring_rst_n in %0d cycles of the window, expected every cycle", cases));

    // a ring reset after the status load, before the flags are shifted out, loses them as well
    frame = next_frame;
    next_frame++;
    lane = 2;
    error_frame = frame;
    error_lane = lane;
    error_beat = random_range(1, 255);
    taken = accept_count[lane];
    fork
      send_rows(frame, 0, 8, 0, 0);
      begin
        wait (accept_count[lane] > taken + error_beat);
        repeat (20) @(posedge clk);
        ring_exchange(config_word(8), read);
        ring_update();
        ring_exchange(config_word(8, 1'b1), read);
        if (read[27:24] !== 4'(1 << lane))
          fail($sformatf("flags %b before the clearing update, expected lane %0d alone", read[27:24], lane));
        ring_update();
        reset_time = $realtime;
        ring_rst_n = 1'b0;
        release_ring();
        wait_ring_ready();
        ring_exchange(config_word(8), read);
        if (read !== 32'h0)
          fail($sformatf("ring read %h after ring_rst_n after the status load", read));
        ring_update();
        ring_exchange(config_word(8), read);
        if (read[27:24] !== 4'b0000)
          fail($sformatf("flags %b after ring_rst_n after the status load, expected the cleared flag lost", read[27:24]));
      end
    join
    wait_frame_end(frame, 1200, ended);
    if (!ended || frame_rows[frame] != 8)
      fail($sformatf("frame %0d with a framing error did not end after 8 rows", frame));
    error_frame = -1;
    $display("ring_rst_n after the status load of a clearing update: the cleared flag is lost");
  endtask

  // an update of 8 or 16 rows on ring_clk edge U, then rst_n before the clk edge after U and
  // ring_rst_n 0.5 ns later. The core's reset takes hold at the second clk edge after rst_n falls,
  // ahead of its copy at the third after U, and the request is still high when both resets fall.
  // U and the fall are kept clear of clk edges to make the edge counts exact
  task automatic powerup_point(input real update_phase, input real fall_fraction, output bit late_clear);
    logic [5:0] shadow;
    logic [31:0] word;
    logic [31:0] read;
    real update_edge;
    real window;
    real fall;
    real ring_fall;
    real second_edge;
    real edge_2;
    bit ended;

    lanes_idle();
    word = config_word(8 + 8 * int'(random32() % 2), 1'(random32()));
    shadow = word[5:0];
    ring_exchange(word, read);

    update_edge = $realtime + update_lead(0.0);
    for (int cycle = 0; clk_phase(update_edge) < update_phase || clk_phase(update_edge) >= update_phase + 0.05; cycle++) begin
      if (cycle == 5000)
        $fatal(1, "bench timing: no update edge within 0.05 ns after clk phase %0.2f ns in 5000 ring_clk cycles", update_phase);
      @(posedge ring_clk);
      update_edge = $realtime + update_lead(0.0);
    end
    window = clk_edge_after(update_edge) - sync_window - update_edge - 0.05;
    if (window <= 0.0)
      $fatal(1, "bench timing: no room for rst_n between the update edge and the clk edge after it");
    fall = update_edge + 0.05 + fall_fraction * window;

    fork
      ring_update_edge();
      begin
        #(fall - $realtime);
        reset_time = $realtime;
        rst_n = 1'b0;
        epoch++;
        open_frame = -1;
        #0.5;
        ring_rst_n = 1'b0;
        ring_fall = $realtime;
        fork
          restart_lanes(8);
          release_core();
          begin
            #(ring_fall + 4.0 * ring_period - $realtime);
            ring_rst_n = 1'b1;
            ring_release_time = $realtime;
          end
        join
      end
    join
    second_edge = ring_edge_after(ring_fall) + ring_period;
    edge_2 = clk_edge_after(reset_time + 16.0 * clk_period) + 2.0 * clk_period;
    late_clear = second_edge > edge_2 + sync_window;

    wait_frame_end(open_frame, 1200, ended);
    if (!ended && out_count == 84 * 8) begin
      send_rows(open_frame, 8, 8, 0, 0);
      open_rows = 16;
      wait_frame_end(open_frame, 1200, ended);
    end
    if (ended)
      fail($sformatf("frame %0d ended after %0d rows after both resets, rst_n %0.2f ns after an update of shadow %b, expected 256 rows",
                     open_frame, frame_rows[open_frame], reset_time - update_edge, shadow));
    if (out_count != 84 * open_rows)
      fail($sformatf("frame %0d has %0d histograms after %0d rows, expected %0d", open_frame, out_count, open_rows,
                     84 * open_rows));

    ring_exchange(random32(), read);
    if (read !== 32'h0)
      fail($sformatf("ring read %h after both resets, rst_n %0.2f ns after an update", read, reset_time - update_edge));
    $display("update edge at clk phase %0.2f ns, rst_n %0.2f ns after it, the second ring_clk edge after ring_rst_n %0.2f ns from clk edge 2 after release: shadow %b, frame %0d more than 16 rows, ring read 0",
             clk_phase(update_edge), reset_time - update_edge, second_edge - edge_2, shadow, open_frame);
  endtask

  // the update edge at four clk phases, and rst_n early, midway and late in the room before the
  // clk edge after it
  task automatic test_powerup();
    int late_points;
    bit late_clear;
    late_points = 0;
    for (int point = 0; point < 12; point++) begin
      powerup_point(sync_window + (clk_period - 2.0 * sync_window) * real'(point / 3) / 4.0,
                    (real'(point % 3) + 0.5) / 3.0, late_clear);
      late_points += late_clear;
    end
    if (late_points == 0)
      $fatal(1, "bench timing: at no point did the second ring_clk edge after ring_rst_n fell come after clk edge 2 after release");
  endtask

  // pd_eof beats accepted at the port, and their number when rst_n last fell
  int port_eofs = 0;
  int reset_eofs = 0;

  always @(posedge clk_sample)
    if (pd_valid === 1'b1 && pd_ready === 1'b1 && pd_eof === 1'b1)
      port_eofs++;

  always @(negedge rst_n)
    reset_eofs = port_eofs;

  function automatic string capture_edge(input int offset);
    if (offset == 0)
      return "C";
    return $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // the held pd_eof beat of an 8-row frame is let go for edge C-1, where C is the capture edge
  // of an update (the third clk edge after its ring_clk edge), and rst_n falls in the cycle
  // before edge C-2 to C+1. The status read after the reset counts the beat only when it was
  // accepted before C
  task automatic test_eof_reset();
    int shifts [4] = '{-1, 0, 1, 2};
    int frame;
    int rows;
    int start_eofs;
    int expected;
    int counted;
    int uncounted;
    real update_edge;
    real capture;
    real fall;
    logic [31:0] word;
    logic [31:0] read;

    counted = 0;
    uncounted = 0;
    foreach (shifts[point]) begin
      write_config(8);
      frame = next_frame;
      next_frame++;
      start_eofs = reset_eofs;
      hold_eof = 1'b1;
      send_rows(frame, 0, 8, 0, 0);
      for (int cycle = 0; cycle < 2000 && !eof_waiting; cycle++)
        @(posedge clk);
      if (!eof_waiting)
        fail($sformatf("the pd_eof beat of frame %0d was not offered", frame));
      word = config_word(8);
      ring_exchange(word, read);

      // an update edge within the window of a clk edge would make C uncertain
      update_edge = $realtime + update_lead(0.0);
      while (clk_phase(update_edge) < sync_window || clk_phase(update_edge) > clk_period - sync_window) begin
        @(posedge ring_clk);
        update_edge = $realtime + update_lead(0.0);
      end
      capture = clk_edge_after(update_edge) + 2.0 * clk_period;
      fall = capture + real'(shifts[point] - 2) * clk_period + (0.25 + 0.5 * real'(random32() % 1000) / 1000.0) * clk_period;
      fork
        ring_update_edge();
        begin
          #(capture - 1.5 * clk_period - $realtime);
          pd_ready = 1'b1;
        end
        begin
          #(capture - 0.5 * clk_period - $realtime);
          expected = port_eofs - start_eofs;
        end
        begin
          #(fall - $realtime);
          reset_time = $realtime;
          rst_n = 1'b0;
          epoch++;
          open_frame = -1;
          release_core();
        end
      join
      hold_eof = 1'b0;
      counted += expected > 0;
      uncounted += expected == 0;

      repeat (8) @(posedge ring_clk);
      ring_exchange(word, read);
      if (read[7:0] !== word[7:0] || read[31:24] !== 8'h00)
        fail($sformatf("status word %h, expected configuration byte %h and zero flags", read, word[7:0]));
      if (int'(read[23:8]) != expected)
        fail($sformatf("frames completed read %0d after rst_n fell between clk edges %s and %s, expected the %0d pd_eof beats accepted before C",
                       read[23:8], capture_edge(shifts[point] - 2), capture_edge(shifts[point] - 1), expected));
      $display("rst_n between clk edges %s and %s of an update: frames completed %0d, as accepted before C",
               capture_edge(shifts[point] - 2), capture_edge(shifts[point] - 1), read[23:8]);

      // the request was still high after the release, so the update applies again
      run_frame(3'b001, 0, rows);
      idle_core_reset();
    end
    if (counted == 0 || uncounted == 0)
      $fatal(1, "bench timing: %0d points with the pd_eof beat accepted before C and %0d without", counted, uncounted);
  endtask

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      fe_data[lane] = '0;
      fe_offset[lane] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = mix32(32'(seed) * 32'h9e3779b9 + 32'h1234567);
    data_salt = random32();
    offset_salt = random32();
    ring_period = 10.0 + 0.002 * real'(seed % 5 + 1);
    ring_start = 6.0 + real'(random32() % 8000) / 1000.0;
    setup_done = 1'b1;
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, clk_period, ring_period);

    power_up();
    case (test_name)
      "core": test_core();
      "ring": test_ring();
      "both": test_both();
      "updates": test_updates();
      "writes": test_writes();
      "status": test_status(258);
      "status_short": test_status(17);
      "clear_ring": test_clear_ring();
      "powerup": test_powerup();
      "eof_reset": test_eof_reset();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    $display("frames ended %0d, lane beats %0d, output beats %0d", frame_rows.num(), lane_beats, pd_beats);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    wait (setup_done);
    #(3.0e6 * clk_period);
    fail("watchdog");
  end

endmodule
