`timescale 1ns / 1ps

module hmp_level_engine_tb;
  import hmp_pkg::*;

  int rows = 16;
  int frames = 2;
  int ready_percent = 100;
  int port_ready_percent = 100;
  int stall_percent = 0;
  int ready_burst = 0;
  int seed = 1;
  int saturate = 0;
  int late_quarter = -1;
  int late_cycles = 0;
  int resets = 0;
  real period_ns = 1.0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("port_ready=%d", port_ready_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready_burst=%d", ready_burst));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("saturate=%d", saturate));
    void'($value$plusargs("late=%d", late_quarter));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
  end

  // engine ports
  logic              lreq_valid [2];
  logic              lreq_ready [2] = '{1'b1, 1'b1};
  logic [2:0]        lreq_bank [2];
  logic [1:0]        lreq_op [2];
  logic [7:0]        lreq_addr [2];
  logic [8:0]        lreq_tag [2];
  logic [127:0]      lreq_data [2];
  logic              lret_valid [4];
  logic              lret_xbar [4];
  logic              lret_bank [4];
  logic [1:0]        lret_op [4];
  logic [7:0]        lret_addr [4];
  logic [8:0]        lret_tag [4];
  logic [127:0]      lret_data [4];
  logic [3:0]        lhold;
  logic              pd_valid;
  logic              pd_ready = 1'b0;
  logic [255:0]      pd_data;
  logic [1:0]        pd_level;
  logic [6:0]        pd_x;
  logic [6:0]        pd_y;
  logic              pd_last;
  logic              pd_eof;
  logic [13:0]       scan_in = 14'd0;
  logic [13:0]       scan_out;

  initial begin
    for (int s = 0; s < 4; s++) begin
      lret_valid[s] = 1'b0;
      lret_xbar[s] = 1'b0;
      lret_bank[s] = 1'b0;
      lret_op[s] = 2'd0;
      lret_addr[s] = 8'd0;
      lret_tag[s] = 9'd0;
      lret_data[s] = '0;
    end
  end

  hmp_level_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lreq0_valid(lreq_valid[0]),
    .lreq0_ready(lreq_ready[0]),
    .lreq0_bank(lreq_bank[0]),
    .lreq0_op(lreq_op[0]),
    .lreq0_addr(lreq_addr[0]),
    .lreq0_tag(lreq_tag[0]),
    .lreq0_data(lreq_data[0]),
    .lreq1_valid(lreq_valid[1]),
    .lreq1_ready(lreq_ready[1]),
    .lreq1_bank(lreq_bank[1]),
    .lreq1_op(lreq_op[1]),
    .lreq1_addr(lreq_addr[1]),
    .lreq1_tag(lreq_tag[1]),
    .lreq1_data(lreq_data[1]),
    .lret0_valid(lret_valid[0]),
    .lret0_xbar(lret_xbar[0]),
    .lret0_bank(lret_bank[0]),
    .lret0_op(lret_op[0]),
    .lret0_addr(lret_addr[0]),
    .lret0_tag(lret_tag[0]),
    .lret0_data(lret_data[0]),
    .lret1_valid(lret_valid[1]),
    .lret1_xbar(lret_xbar[1]),
    .lret1_bank(lret_bank[1]),
    .lret1_op(lret_op[1]),
    .lret1_addr(lret_addr[1]),
    .lret1_tag(lret_tag[1]),
    .lret1_data(lret_data[1]),
    .lret2_valid(lret_valid[2]),
    .lret2_xbar(lret_xbar[2]),
    .lret2_bank(lret_bank[2]),
    .lret2_op(lret_op[2]),
    .lret2_addr(lret_addr[2]),
    .lret2_tag(lret_tag[2]),
    .lret2_data(lret_data[2]),
    .lret3_valid(lret_valid[3]),
    .lret3_xbar(lret_xbar[3]),
    .lret3_bank(lret_bank[3]),
    .lret3_op(lret_op[3]),
    .lret3_addr(lret_addr[3]),
    .lret3_tag(lret_tag[3]),
    .lret3_data(lret_data[3]),
    .lhold(lhold),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_level(pd_level),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .pd_last(pd_last),
    .pd_eof(pd_eof)
  );

  int errors = 0;

  function automatic void fail(string text);
    if (errors < 20) begin
      $display("ERROR: %s", text);
    end
    errors++;
  endfunction

  // finished 2x2 words; with saturate the bins are large and sums clip
  logic [127:0] fine_word [int];

  function automatic int fine_key(int frame, int quarter, int y2, int pair, int word);
    return (((frame * 4 + quarter) * 128 + y2) * 32 + pair) * 8 + word;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] value;
    for (int bin = 0; bin < 8; bin++) begin
      value[16 * bin +: 16] = (saturate != 0) ? 16'($urandom_range(0, 40000)) : 16'($urandom_range(0, 1023));
    end
    return value;
  endfunction

  function automatic logic [127:0] add_words(logic [127:0] a, logic [127:0] b);
    logic [127:0] sum;
    for (int bin = 0; bin < 8; bin++) begin
      sum[16 * bin +: 16] = (32'(a[16 * bin +: 16]) + 32'(b[16 * bin +: 16]) > 32'hffff) ? 16'hffff : a[16 * bin +: 16] + b[16 * bin +: 16];
    end
    return sum;
  endfunction

  // sums in the order of the hardware, so that saturation matches
  function automatic logic [127:0] expected_word(int frame, int level, int quarter, int region, int y, int word);
    if (level == 0) begin
      return fine_word[fine_key(frame, quarter, y, region, word)];
    end
    return add_words(
      add_words(expected_word(frame, level - 1, quarter, 2 * region, 2 * y, word), expected_word(frame, level - 1, quarter, 2 * region + 1, 2 * y, word)),
      add_words(expected_word(frame, level - 1, quarter, 2 * region, 2 * y + 1, word), expected_word(frame, level - 1, quarter, 2 * region + 1, 2 * y + 1, word)));
  endfunction

  // slice model: banks with read slots, local queues and one inlet each
  typedef struct {
    int           ready;
    logic         add;
    logic [7:0]   addr;
    logic [8:0]   tag;
    logic [127:0] data;
  } local_op_t;

  typedef struct {
    int           ready;
    logic [1:0]   op;
    logic [7:0]   addr;
    logic [8:0]   tag;
    logic [127:0] data;
  } xbar_op_t;

  typedef struct {
    logic         xbar;
    logic         bank;
    logic [1:0]   op;
    logic [7:0]   addr;
    logic [8:0]   tag;
    logic [127:0] data;
  } return_t;

  logic [127:0] memory [8][256];
  local_op_t    local_queue [8][$];
  xbar_op_t     inlet [8][$];
  return_t      returns [4][int];
  return_t      drive [4];
  logic [3:0]   drive_valid = '0;
  logic         ready_next = 1'b0;
  int           cycle = 0;
  logic [3:0]   slice_hold = '0;
  int           hold_cycles = 0;
  int           stall_cycles = 0;
  int           lane_start = 0;
  int           last_input_cycle = 0;

  // lanes
  int lane_frame [4];
  int lane_row [4];
  int lane_pair [4];
  int lane_word [4];
  int lane_next [4];
  int lane_frames = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slice_hold <= rst_n ? lhold : 4'd0;
    if (rst_n && lhold != 4'd0) begin
      hold_cycles <= hold_cycles + 1;
    end
  end

  // lane words into the local queues
  always @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 4; q++) begin
        if (lane_frame[q] < lane_frames && cycle >= lane_next[q]) begin
          int bank;
          bank = 2 * q + ((lane_word[q] + lane_pair[q]) % 2);
          if (local_queue[bank].size() >= 4 || ($urandom_range(0, 99) < stall_percent)) begin
            stall_cycles <= stall_cycles + 1;
          end else begin
            local_op_t op;
            op.ready = cycle + 1;
            op.add = lane_row[q][0];
            op.addr = 8'(4 * lane_pair[q] + lane_word[q] / 2);
            op.tag = {1'(lane_frame[q] + 1), lane_row[q] == rows - 1, 7'(lane_row[q] / 2)};
            if (op.add) begin
              op.data = random_word();
              fine_word[fine_key(lane_frame[q], q, lane_row[q] / 2, lane_pair[q], lane_word[q])] = op.data;
            end else begin
              op.data = '0;
            end
            local_queue[bank].push_back(op);
            lane_next[q] = cycle + 2;
            lane_word[q] = lane_word[q] + 1;
            if (lane_word[q] == 8) begin
              lane_word[q] = 0;
              lane_pair[q] = lane_pair[q] + 1;
              if (lane_pair[q] == 32) begin
                lane_pair[q] = 0;
                lane_row[q] = lane_row[q] + 1;
                if (lane_row[q] == rows) begin
                  lane_row[q] = 0;
                  lane_frame[q] = lane_frame[q] + 1;
                  if (lane_frame[q] == lane_frames) begin
                    last_input_cycle = cycle;
                  end
                end
              end
            end
          end
        end
      end
    end
  end

  // port rules
  int bank_taken [8] = '{default: -8};

  always @(posedge clk) begin
    if (rst_n) begin
      if (lreq_valid[0] && lreq_ready[0] && lreq_valid[1] && lreq_ready[1] && lreq_bank[0][2:1] == lreq_bank[1][2:1]) begin
        fail($sformatf("two requests to slice %0d in one cycle", lreq_bank[0][2:1]));
      end
      for (int p = 0; p < 2; p++) begin
        if (lreq_valid[p] && lreq_ready[p]) begin
          if (cycle - bank_taken[lreq_bank[p]] < 4) begin
            fail($sformatf("two requests to bank %0d within four cycles", lreq_bank[p]));
          end
          bank_taken[lreq_bank[p]] = cycle;
        end
      end
    end
  end

  // requests into the inlets, read slots and returns
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && lreq_valid[p] && lreq_ready[p]) begin
        xbar_op_t op;
        op.ready = cycle + 2;
        op.op = lreq_op[p];
        op.addr = lreq_addr[p];
        op.tag = lreq_tag[p];
        op.data = lreq_data[p];
        if (inlet[lreq_bank[p]].size() != 0) begin
          fail($sformatf("bank %0d inlet full", lreq_bank[p]));
        end
        inlet[lreq_bank[p]].push_back(op);
      end
    end

    for (int b = 0; b < 8; b++) begin
      if (rst_n && (cycle % 2) == (b % 2)) begin
        return_t ret;
        bit returned;
        returned = 0;
        if (inlet[b].size() != 0 && inlet[b][0].ready <= cycle) begin
          xbar_op_t op;
          op = inlet[b].pop_front();
          ret.xbar = 1'b1;
          ret.bank = 1'(b % 2);
          ret.op = op.op;
          ret.addr = op.addr;
          ret.tag = op.tag;
          if (op.op == OP_WR) begin
            memory[b][op.addr] = op.data;
          end else if (op.op == OP_ADD) begin
            memory[b][op.addr] = add_words(memory[b][op.addr], op.data);
            ret.data = memory[b][op.addr];
            returned = 1;
          end else begin
            ret.data = memory[b][op.addr];
            returned = 1;
          end
        end else if (local_queue[b].size() != 0 && local_queue[b][0].ready <= cycle && !slice_hold[b / 2]) begin
          local_op_t op;
          op = local_queue[b].pop_front();
          if (op.add) begin
            ret.xbar = 1'b0;
            ret.bank = 1'(b % 2);
            ret.op = OP_ADD;
            ret.addr = op.addr;
            ret.tag = op.tag;
            ret.data = op.data;
            returned = 1;
          end
        end
        if (returned) begin
          if (returns[b / 2].exists(cycle + 3)) begin
            fail($sformatf("return collision on slice %0d", b / 2));
          end
          returns[b / 2][cycle + 3] = ret;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      drive_valid[s] = returns[s].exists(cycle);
      if (drive_valid[s]) begin
        drive[s] = returns[s][cycle];
        returns[s].delete(cycle);
      end
    end
  end

  // inputs change on the falling edge
  always @(negedge clk) begin
    pd_ready <= ready_next;
    scan_in <= 14'($urandom_range(0, 16383));
    if (port_ready_percent < 100) begin
      for (int p = 0; p < 2; p++) begin
        lreq_ready[p] <= $urandom_range(0, 99) < port_ready_percent;
      end
    end
    // without valid, every return field carries noise
    for (int s = 0; s < 4; s++) begin
      lret_valid[s] <= drive_valid[s];
      lret_xbar[s] <= drive_valid[s] ? drive[s].xbar : 1'($urandom);
      lret_bank[s] <= drive_valid[s] ? drive[s].bank : 1'($urandom);
      lret_op[s] <= drive_valid[s] ? drive[s].op : 2'($urandom);
      lret_addr[s] <= drive_valid[s] ? drive[s].addr : 8'($urandom);
      lret_tag[s] <= drive_valid[s] ? drive[s].tag : 9'($urandom);
      lret_data[s] <= drive_valid[s] ? drive[s].data : {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // merge requests: per word, write then add for each row, frame after frame
  int merge_count [int];
  int merge_total = 0;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && lreq_valid[p] && lreq_ready[p] && lreq_op[p] != OP_RD) begin
        int level;
        int quarter;
        int region;
        int level_rows;
        int word;
        int slot;
        int n;
        int frame;
        int row;
        logic [1:0] op;
        logic [8:0] tag;
        level = lreq_addr[p][6] ? 2 : 1;
        quarter = lreq_addr[p][6] ? int'(lreq_addr[p][4:3]) : int'(lreq_addr[p][5:4]);
        region = lreq_addr[p][6] ? int'(lreq_addr[p][2:0]) : int'(lreq_addr[p][3:0]);
        level_rows = rows >> (level + 1);
        word = int'(3'(lreq_bank[p] - lreq_addr[p][2:0] - 3'(2 * quarter)));
        slot = ((level * 4 + quarter) * 16 + region) * 8 + word;
        n = merge_count.exists(slot) ? merge_count[slot] : 0;
        frame = n / (2 * level_rows);
        row = (n / 2) % level_rows;
        op = (n % 2 == 1) ? OP_ADD : OP_WR;
        tag = {1'(frame + 1), op == OP_ADD && row == level_rows - 1, 1'b0, 6'(row)};
        if (lreq_addr[p][7] != 1'b1 || lreq_op[p] != op || lreq_tag[p] !== tag) begin
          fail($sformatf("port %0d merge request %0d of level %0d quarter %0d region %0d word %0d: addr %h op %0d tag %h, want op %0d tag %h",
            p, n, level, quarter, region, word, lreq_addr[p], lreq_op[p], lreq_tag[p], op, tag));
        end else begin
          logic [127:0] want;
          int           below;
          below = 2 * row + n % 2;
          want = add_words(expected_word(frame, level - 1, quarter, 2 * region, below, word),
                           expected_word(frame, level - 1, quarter, 2 * region + 1, below, word));
          if (lreq_data[p] !== want) begin
            fail($sformatf("port %0d merge request %0d of level %0d quarter %0d region %0d word %0d: data %h, want %h",
              p, n, level, quarter, region, word, lreq_data[p], want));
          end
        end
        merge_count[slot] = n + 1;
        merge_total++;
      end
    end
  end

  // read-back requests: a coarse slot, its word in tag bits 2:0
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && lreq_valid[p] && lreq_ready[p] && lreq_op[p] == OP_RD) begin
        int x;
        int word;
        if (lreq_addr[p] < 8'd128 || lreq_addr[p] >= 8'd224) begin
          fail($sformatf("port %0d read-back of word %0d", p, lreq_addr[p]));
        end else begin
          x = (lreq_addr[p] < 8'd192) ? int'(lreq_addr[p]) - 128 : int'(lreq_addr[p]) - 192;
          word = (lreq_addr[p] < 8'd192) ? (int'(lreq_bank[p]) - x - 2 * (x / 16)) & 7 : (int'(lreq_bank[p]) - x - 2 * (x / 8)) & 7;
          if (lreq_tag[p][8:5] != 4'd0 || int'(lreq_tag[p][2:0]) != word) begin
            fail($sformatf("port %0d read-back of bank %0d word %0d: tag %h, want word %0d", p, lreq_bank[p], lreq_addr[p], lreq_tag[p], word));
          end
        end
      end
    end
  end

  // a request that is not taken waits unchanged on its port
  logic         offered [2] = '{1'b0, 1'b0};
  logic [149:0] offer [2];

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && offered[p] && (!lreq_valid[p] || {lreq_bank[p], lreq_op[p], lreq_addr[p], lreq_tag[p], lreq_data[p]} !== offer[p])) begin
        fail($sformatf("port %0d request withdrawn or changed before it was taken", p));
      end
      offered[p] <= rst_n && lreq_valid[p] && !lreq_ready[p];
      offer[p] <= {lreq_bank[p], lreq_op[p], lreq_addr[p], lreq_tag[p], lreq_data[p]};
    end
  end

  // outputs cleared two cycles into a reset
  logic [1:0] reset_history = 2'b11;

  always @(posedge clk) begin
    if (!rst_n && reset_history == 2'b00 && {lreq_valid[0], lreq_valid[1], pd_valid, lhold} !== 7'd0) begin
      fail($sformatf("outputs in reset: lreq valid %b%b, pd_valid %b, lhold %b", lreq_valid[1], lreq_valid[0], pd_valid, lhold));
    end
    reset_history <= {reset_history[0], rst_n};
  end

  // output checks
  logic [255:0] beats [4];
  int           beat_count = 0;
  int           out_frame = 0;
  int           seen [string];
  int           frame_count [int];
  int           eof_count = 0;
  int           last_output_cycle = 0;
  int           next_fine_pair [4];
  int           next_fine_row [4];
  int           next_coarse_region [4];
  int           next_coarse_row [4];
  int           next_coarse_level [4];
  int           fine_sent = 0;
  int           odd_pairs_out = 0;
  logic         held_valid = 1'b0;
  logic [274:0] held_output;
  logic [15:0]  label;

  // pd_ready by cycle, or held for up to ready_burst cycles at a time
  int   burst_left = 0;
  logic burst_ready = 1'b1;

  always @(posedge clk) begin
    if (ready_burst > 0) begin
      if (burst_left == 0) begin
        burst_ready = $urandom_range(0, 99) < ready_percent;
        burst_left = $urandom_range(1, ready_burst);
      end
      burst_left--;
      ready_next <= burst_ready;
    end else begin
      ready_next <= ($urandom_range(0, 99) < ready_percent);
    end

    // output holds while stalled
    if (rst_n && held_valid && (!pd_valid || {pd_data, pd_level, pd_x, pd_y, pd_last, pd_eof} !== held_output)) begin
      fail("output changed while stalled");
    end
    held_valid <= rst_n && pd_valid && !pd_ready;
    held_output <= {pd_data, pd_level, pd_x, pd_y, pd_last, pd_eof};

    if (rst_n && pd_valid && pd_ready) begin
      beats[beat_count] = pd_data;
      if (beat_count == 0) begin
        label = {pd_level, pd_x, pd_y};
      end else if ({pd_level, pd_x, pd_y} !== label) begin
        fail($sformatf("label changed on beat %0d", beat_count));
      end
      beat_count = beat_count + 1;
      last_output_cycle = cycle;
      if (pd_last != (beat_count == 4)) begin
        fail($sformatf("pd_last on beat %0d", beat_count - 1));
      end
      if (pd_eof && !pd_last) begin
        fail("pd_eof without pd_last");
      end
      if (beat_count == 4) begin
        int level;
        int quarter;
        int region;
        int y;
        string key;
        beat_count = 0;
        level = int'(pd_level);
        quarter = int'(pd_x) >> (5 - level);
        region = int'(pd_x) & ((32 >> level) - 1);
        y = int'(pd_y);
        key = $sformatf("%0d/%0d/%0d/%0d", out_frame, level, pd_x, y);
        if (seen.exists(key)) begin
          fail($sformatf("histogram %s sent twice", key));
        end
        seen[key] = 1;
        if (!frame_count.exists(out_frame)) begin
          frame_count[out_frame] = 0;
        end
        frame_count[out_frame]++;
        for (int j = 0; j < 4; j++) begin
          for (int half = 0; half < 2; half++) begin
            logic [127:0] want;
            want = expected_word(out_frame, level, quarter, region, y, 2 * j + half);
            if (beats[j][128 * half +: 128] !== want) begin
              fail($sformatf("histogram %s word %0d: got %h want %h", key, 2 * j + half, beats[j][128 * half +: 128], want));
            end
          end
        end

        // Quarter 0 is the turn after reset. When it starts late, the lowest
        // quarter of those in step must be served first.
        if (level == 0 && fine_sent == 0 && stall_percent == 0) begin
          if (quarter != ((late_quarter == 0 && late_cycles > 0) ? 1 : 0)) begin
            fail($sformatf("first 2x2 histogram from quarter %0d", quarter));
          end
        end
        if (level == 0) begin
          fine_sent++;
          if (region % 2 == 1 && quarter % 2 == 1) begin
            odd_pairs_out++;
          end
        end

        if (level == 0) begin
          if (region != next_fine_pair[quarter] || y != next_fine_row[quarter]) begin
            fail($sformatf("2x2 order in quarter %0d: got pair %0d row %0d want pair %0d row %0d", quarter, region, y, next_fine_pair[quarter], next_fine_row[quarter]));
          end
          next_fine_pair[quarter] = (region + 1) % 32;
          if (region == 31) begin
            next_fine_row[quarter] = (y + 1) % (rows / 2);
          end
        end else begin
          int want_y;
          want_y = (next_coarse_level[quarter] == 1) ? next_coarse_row[quarter] : next_coarse_row[quarter] / 2;
          if (level != next_coarse_level[quarter] || y != want_y || region != ((level == 1) ? next_coarse_region[quarter] : next_coarse_region[quarter] / 2)) begin
            fail($sformatf("read-back order in quarter %0d: got level %0d region %0d row %0d", quarter, level, region, y));
          end
          if (level == 1 && (next_coarse_row[quarter] % 2) == 1 && (region % 2) == 1) begin
            next_coarse_level[quarter] = 2;
          end else begin
            next_coarse_level[quarter] = 1;
            next_coarse_region[quarter] = (next_coarse_region[quarter] + 1) % 16;
            if (next_coarse_region[quarter] == 0) begin
              next_coarse_row[quarter] = (next_coarse_row[quarter] + 1) % (rows / 4);
            end
          end
        end

        // end of frame on its last histogram, and there alone
        if (pd_eof != (frame_count[out_frame] == 84 * rows)) begin
          fail($sformatf("pd_eof %0d after %0d histograms of frame %0d", pd_eof, frame_count[out_frame], out_frame));
        end
        if (pd_eof) begin
          eof_count++;
          out_frame++;
        end
      end
    end
  end

  // model state back to its reset values
  task automatic clear_model();
    fine_word.delete();
    merge_count.delete();
    seen.delete();
    frame_count.delete();
    for (int b = 0; b < 8; b++) begin
      local_queue[b].delete();
      inlet[b].delete();
    end
    for (int s = 0; s < 4; s++) begin
      returns[s].delete();
    end
    for (int q = 0; q < 4; q++) begin
      lane_frame[q] = 0;
      lane_row[q] = 0;
      lane_pair[q] = 0;
      lane_word[q] = 0;
      lane_next[q] = cycle + 12 + ((q == late_quarter) ? late_cycles : 0);
      next_fine_pair[q] = 0;
      next_fine_row[q] = 0;
      next_coarse_region[q] = 0;
      next_coarse_row[q] = 0;
      next_coarse_level[q] = 1;
    end
    lane_start = cycle + 12;
    beat_count = 0;
    out_frame = 0;
    eof_count = 0;
    fine_sent = 0;
    merge_total = 0;
    hold_cycles = 0;
    stall_cycles = 0;
    last_input_cycle = 0;
    last_output_cycle = 0;
  endtask

  task automatic reset_engine(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    clear_model();
    rst_n = 1'b1;
  endtask

  // watchdog on simulated time
  initial begin
    @(posedge clk);
    #(period_ns * 400000.0);
    $display("watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int limit;
    int marker;
    @(posedge clk);
    if (rows < 8 || rows % 8 != 0 || rows > 256) begin
      $display("rows must be a multiple of 8 from 8 to 256");
      $display("BENCH FAIL");
      $finish;
    end
    $display("rows %0d frames %0d ready %0d%% in bursts of up to %0d port ready %0d%% stall %0d%% seed %0d saturate %0d late %0d by %0d resets %0d period %0.3f ns",
      rows, frames, ready_percent, ready_burst, port_ready_percent, stall_percent, seed, saturate, late_quarter, late_cycles, resets, period_ns);

    // Resets in mid-traffic, each a few cycles after an odd pair of quarter 1
    // or 3 has left, while its 4x4 sums are being requested.
    lane_frames = 1000;
    reset_engine(8);
    for (int r = 0; r < resets; r++) begin
      marker = cycle + 1500 + 700 * r;
      while (cycle < marker) begin
        @(posedge clk);
      end
      marker = odd_pairs_out;
      while (odd_pairs_out == marker) begin
        @(posedge clk);
      end
      repeat (r % 6) @(posedge clk);
      $display("reset at cycle %0d after %0d histograms and %0d merge requests", cycle, fine_sent, merge_total);
      reset_engine(3 + r);
    end

    // full frames after the last reset
    lane_frames = frames;
    limit = cycle + (frames * rows * 512 * 100) / (ready_percent > 0 ? ready_percent : 1) * (100 + stall_percent) / 100
      * 100 / (port_ready_percent > 0 ? port_ready_percent : 1) + 20000;
    while (eof_count < frames && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (eof_count != frames) begin
      fail($sformatf("only %0d of %0d frames ended (cycle %0d)", eof_count, frames, cycle));
    end
    for (int f = 0; f < frames; f++) begin
      if (!frame_count.exists(f) || frame_count[f] != 84 * rows) begin
        fail($sformatf("frame %0d: %0d histograms", f, frame_count.exists(f) ? frame_count[f] : 0));
      end
    end
    if (merge_total != frames * 320 * rows) begin
      fail($sformatf("%0d merge requests, want %0d", merge_total, frames * 320 * rows));
    end

    // in step: no hold, no lane stall, no long tail
    if (ready_percent == 100 && port_ready_percent == 100 && stall_percent == 0 && late_quarter < 0) begin
      if (hold_cycles != 0 || stall_cycles != 0) begin
        fail($sformatf("lanes in step: %0d hold cycles and %0d lane stall cycles", hold_cycles, stall_cycles));
      end
      if (last_input_cycle != lane_start + frames * rows * 512 - 2) begin
        fail($sformatf("lanes in step: last input at cycle %0d, want %0d", last_input_cycle, lane_start + frames * rows * 512 - 2));
      end
    end
    if (ready_percent == 100 && port_ready_percent == 100 && last_output_cycle - last_input_cycle > 1024) begin
      fail($sformatf("frame tail of %0d cycles", last_output_cycle - last_input_cycle));
    end
    $display("hold cycles %0d, lane stall cycles %0d, merge requests %0d, last input %0d, last output %0d, errors %0d",
      hold_cycles, stall_cycles, merge_total, last_input_cycle, last_output_cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
