`timescale 1ns / 1ps

module hmp_level_engine_tb;
  import hmp_pkg::*;

  parameter int ROWS = 16;
  parameter int FRAMES = 2;
  parameter int READY_PERCENT = 100;
  parameter int STALL_PERCENT = 0;
  parameter int SEED = 1;
  parameter int BLOCKS = 4;
  parameter int HOLD_WINDOW = 10;
  parameter int SATURATE = 0;
  parameter int LATE_QUARTER = -1;
  parameter int LATE_CYCLES = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // engine ports
  logic              lreq_valid [2];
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
  logic              pd_ready;
  logic [255:0]      pd_data;
  logic [1:0]        pd_level;
  logic [6:0]        pd_x;
  logic [6:0]        pd_y;
  logic              pd_last;
  logic              pd_eof;
  logic [13:0]       scan_out;

  hmp_level_engine #(
    .BLOCKS(BLOCKS),
    .HOLD_WINDOW(HOLD_WINDOW)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(14'd0),
    .scan_out(scan_out),
    .lreq0_valid(lreq_valid[0]),
    .lreq0_ready(1'b1),
    .lreq0_bank(lreq_bank[0]),
    .lreq0_op(lreq_op[0]),
    .lreq0_addr(lreq_addr[0]),
    .lreq0_tag(lreq_tag[0]),
    .lreq0_data(lreq_data[0]),
    .lreq1_valid(lreq_valid[1]),
    .lreq1_ready(1'b1),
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

  // finished 2x2 words; with SATURATE the bins are large and sums clip
  logic [127:0] fine_word [int];

  function automatic int fine_key(int frame, int quarter, int y2, int pair, int word);
    return (((frame * 4 + quarter) * 128 + y2) * 32 + pair) * 8 + word;
  endfunction

  function automatic logic [127:0] random_word();
    logic [127:0] value;
    for (int bin = 0; bin < 8; bin++) begin
      value[16 * bin +: 16] = (SATURATE != 0) ? 16'($urandom_range(0, 40000)) : 16'($urandom_range(0, 1023));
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
  int           cycle = 0;
  logic [3:0]   slice_hold = '0;
  int           hold_cycles = 0;
  int           stall_cycles = 0;
  int           last_input_cycle = 0;
  bit           input_done = 0;

  // lanes
  int lane_frame [4];
  int lane_row [4];
  int lane_pair [4];
  int lane_word [4];
  int lane_next [4];

  initial begin
    for (int q = 0; q < 4; q++) begin
      lane_frame[q] = 0;
      lane_row[q] = 0;
      lane_pair[q] = 0;
      lane_word[q] = 0;
      lane_next[q] = (q == LATE_QUARTER) ? 20 + LATE_CYCLES : 20;
    end
  end

  int return_count = 0;
  int retry_count = 0;

  always @(posedge clk) begin
    retry_count <= retry_count + dut.g_quarter[0].u_share.retry + dut.g_quarter[1].u_share.retry + dut.g_quarter[2].u_share.retry + dut.g_quarter[3].u_share.retry;
  end

  int request_count = 0;
  int output_count = 0;

  always @(posedge clk) begin
    if (lret_valid[0] || lret_valid[1] || lret_valid[2] || lret_valid[3]) begin
      return_count <= return_count + 1;
    end
    if (lreq_valid[0] || lreq_valid[1]) begin
      request_count <= request_count + 1;
    end
    if (pd_valid) begin
      output_count <= output_count + 1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    slice_hold <= lhold;
    if (lhold != 4'd0) begin
      hold_cycles <= hold_cycles + 1;
      if (hold_cycles < 12 || cycle % 2000 == 0) begin
        $display("cycle %0d hold %b: blocked %b", cycle, lhold, dut.quarter_blocked);
      end
    end
  end

  // lane words into the local queues
  always @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < 4; q++) begin
        if (lane_frame[q] < FRAMES && cycle >= lane_next[q]) begin
          int bank;
          bank = 2 * q + ((lane_word[q] + lane_pair[q]) % 2);
          if (local_queue[bank].size() >= 4 || ($urandom_range(0, 99) < STALL_PERCENT)) begin
            stall_cycles <= stall_cycles + 1;
          end else begin
            local_op_t op;
            op.ready = cycle + 1;
            op.add = lane_row[q][0];
            op.addr = 8'(4 * lane_pair[q] + lane_word[q] / 2);
            op.tag = {1'(lane_frame[q] + 1), lane_row[q] == ROWS - 1, 7'(lane_row[q] / 2)};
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
                if (lane_row[q] == ROWS) begin
                  lane_row[q] = 0;
                  lane_frame[q] = lane_frame[q] + 1;
                  if (lane_frame[q] == FRAMES) begin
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

  // requests into the inlets, read slots and returns
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst_n && lreq_valid[p]) begin
        xbar_op_t op;
        op.ready = cycle + 2;
        op.op = lreq_op[p];
        op.addr = lreq_addr[p];
        op.tag = lreq_tag[p];
        op.data = lreq_data[p];
        if (inlet[lreq_bank[p]].size() != 0) begin
          $display("ERROR: bank %0d inlet full", lreq_bank[p]);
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
            $display("ERROR: return collision on slice %0d", b / 2);
          end
          returns[b / 2][cycle + 3] = ret;
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      if (returns[s].exists(cycle)) begin
        lret_valid[s] <= 1'b1;
        lret_xbar[s] <= returns[s][cycle].xbar;
        lret_bank[s] <= returns[s][cycle].bank;
        lret_op[s] <= returns[s][cycle].op;
        lret_addr[s] <= returns[s][cycle].addr;
        lret_tag[s] <= returns[s][cycle].tag;
        lret_data[s] <= returns[s][cycle].data;
        returns[s].delete(cycle);
      end else begin
        lret_valid[s] <= 1'b0;
        lret_xbar[s] <= 1'b0;
        lret_bank[s] <= 1'b0;
        lret_op[s] <= 2'd0;
        lret_addr[s] <= 8'd0;
        lret_tag[s] <= 9'd0;
        lret_data[s] <= '0;
      end
    end
  end

  // output checks
  logic [255:0] beats [4];
  int           beat_count = 0;
  int           out_frame = 0;
  int           seen [string];
  int           frame_count [int];
  int           errors = 0;
  int           eof_count = 0;
  int           last_output_cycle = 0;
  int           next_fine_pair [4];
  int           next_fine_row [4];
  int           next_coarse_region [4];
  int           next_coarse_row [4];
  int           next_coarse_level [4];

  initial begin
    for (int q = 0; q < 4; q++) begin
      next_fine_pair[q] = 0;
      next_fine_row[q] = 0;
      next_coarse_region[q] = 0;
      next_coarse_row[q] = 0;
      next_coarse_level[q] = 1;
    end
  end

  always @(posedge clk) begin
    pd_ready <= ($urandom_range(0, 99) < READY_PERCENT);
    if (rst_n && pd_valid && pd_ready) begin
      beats[beat_count] = pd_data;
      beat_count = beat_count + 1;
      last_output_cycle = cycle;
      if (pd_last != (beat_count == 4)) begin
        $display("ERROR: pd_last on beat %0d", beat_count - 1);
        errors++;
      end
      if (pd_eof && !pd_last) begin
        $display("ERROR: pd_eof without pd_last");
        errors++;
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
          $display("ERROR: histogram %s sent twice", key);
          errors++;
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
              $display("ERROR: histogram %s word %0d: got %h want %h", key, 2 * j + half, beats[j][128 * half +: 128], want);
              errors++;
            end
          end
        end
        if (level == 0) begin
          if (region != next_fine_pair[quarter] || y != next_fine_row[quarter]) begin
            $display("ERROR: 2x2 order in quarter %0d: got pair %0d row %0d want pair %0d row %0d", quarter, region, y, next_fine_pair[quarter], next_fine_row[quarter]);
            errors++;
          end
          next_fine_pair[quarter] = (region + 1) % 32;
          if (region == 31) begin
            next_fine_row[quarter] = (y + 1) % (ROWS / 2);
          end
        end else begin
          int want_y;
          want_y = (next_coarse_level[quarter] == 1) ? next_coarse_row[quarter] : next_coarse_row[quarter] / 2;
          if (level != next_coarse_level[quarter] || y != want_y || region != ((level == 1) ? next_coarse_region[quarter] : next_coarse_region[quarter] / 2)) begin
            $display("ERROR: read-back order in quarter %0d: got level %0d region %0d row %0d", quarter, level, region, y);
            errors++;
          end
          if (level == 1 && (next_coarse_row[quarter] % 2) == 1 && (region % 2) == 1) begin
            next_coarse_level[quarter] = 2;
          end else begin
            next_coarse_level[quarter] = 1;
            next_coarse_region[quarter] = (next_coarse_region[quarter] + 1) % 16;
            if (next_coarse_region[quarter] == 0) begin
              next_coarse_row[quarter] = (next_coarse_row[quarter] + 1) % (ROWS / 4);
            end
          end
        end
        if (pd_eof) begin
          eof_count++;
          if (frame_count[out_frame] != 84 * ROWS) begin
            $display("ERROR: pd_eof after %0d histograms of frame %0d, want %0d", frame_count[out_frame], out_frame, 84 * ROWS);
            errors++;
          end
          out_frame++;
        end
      end
    end
  end

  initial begin
    int limit;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    limit = (FRAMES * ROWS * 512 * 100) / (READY_PERCENT > 0 ? READY_PERCENT : 1) * (100 + STALL_PERCENT) / 100 + 20000;
    while (eof_count < FRAMES && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (eof_count != FRAMES) begin
      $display("ERROR: only %0d of %0d frames ended (cycle %0d)", eof_count, FRAMES, cycle);
      errors++;
    end
    for (int f = 0; f < FRAMES; f++) begin
      if (!frame_count.exists(f) || frame_count[f] != 84 * ROWS) begin
        $display("ERROR: frame %0d: %0d histograms", f, frame_count.exists(f) ? frame_count[f] : 0);
        errors++;
      end
    end
    $display("state: hold %b blocked %b parity %b head %b flags4 %h flags8 %h retries %0d",
      lhold, dut.quarter_blocked, dut.out_parity, dut.head_valid, dut.flag4, dut.flag8, retry_count);
    if (READY_PERCENT == 100 && STALL_PERCENT == 0 && LATE_QUARTER < 0) begin
      if (hold_cycles != 0 || stall_cycles != 0) begin
        $display("ERROR: lanes in step: %0d hold cycles and %0d lane stall cycles", hold_cycles, stall_cycles);
        errors++;
      end
      if (last_input_cycle != 20 + FRAMES * ROWS * 512 - 2) begin
        $display("ERROR: lanes in step: last input at cycle %0d, want %0d", last_input_cycle, 20 + FRAMES * ROWS * 512 - 2);
        errors++;
      end
    end
    if (READY_PERCENT == 100 && last_output_cycle - last_input_cycle > 1024) begin
      $display("ERROR: frame tail of %0d cycles", last_output_cycle - last_input_cycle);
      errors++;
    end
    $display("returns %0d requests %0d output cycles %0d", return_count, request_count, output_count);
    $display("rows %0d frames %0d ready %0d%% stall %0d%%: hold cycles %0d, lane stall cycles %0d, last input %0d, last output %0d (tail %0d), errors %0d",
      ROWS, FRAMES, READY_PERCENT, STALL_PERCENT, hold_cycles, stall_cycles, last_input_cycle, last_output_cycle, last_output_cycle - last_input_cycle, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
