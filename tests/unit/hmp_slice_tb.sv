module hmp_slice_tb;

  import hmp_pkg::*;

  localparam int FRAMES = 3;
  localparam logic [ROWS_CODE_W-1:0] ROWS_CODE = '0;
  localparam int ROWS = 8 * (int'(ROWS_CODE) + 1);
  localparam int RET_W = 2 + ADDR_W + TAG_W + WORD_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  logic              fe_valid;
  logic              fe_ready;
  logic [WORD_W-1:0] fe_data;
  logic [3:0]        fe_offset;
  logic              fe_sof;
  logic              hold;
  logic              stat_frame;
  logic              stat_sof_err;
  logic              sreq_valid;
  logic              sreq_bank;
  logic [1:0]        sreq_op;
  logic [ADDR_W-1:0] sreq_addr;
  logic [TAG_W-1:0]  sreq_tag;
  logic [WORD_W-1:0] sreq_data;
  logic              sret_valid;
  logic              sret_xbar;
  logic              sret_bank;
  logic [1:0]        sret_op;
  logic [ADDR_W-1:0] sret_addr;
  logic [TAG_W-1:0]  sret_tag;
  logic [WORD_W-1:0] sret_data;
  logic [1:0]        scan_out;

  hmp_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'd0),
    .scan_out(scan_out),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_offset(fe_offset),
    .fe_sof(fe_sof),
    .hold(hold),
    .ctl_rows(ROWS_CODE),
    .stat_frame(stat_frame),
    .stat_sof_err(stat_sof_err),
    .sreq_valid(sreq_valid),
    .sreq_bank(sreq_bank),
    .sreq_op(sreq_op),
    .sreq_addr(sreq_addr),
    .sreq_tag(sreq_tag),
    .sreq_data(sreq_data),
    .sret_valid(sret_valid),
    .sret_xbar(sret_xbar),
    .sret_bank(sret_bank),
    .sret_op(sret_op),
    .sret_addr(sret_addr),
    .sret_tag(sret_tag),
    .sret_data(sret_data)
  );

  function automatic logic [BIN_W-1:0] sat(input int unsigned value);
    return (value > 65535) ? 16'hffff : 16'(value);
  endfunction

  // expected returns per bank
  logic [RET_W-1:0]  expect_local [2][$];
  logic [RET_W-1:0]  expect_xbar [2][$];
  logic [WORD_W-1:0] even_word [PAIRS][BEATS_PER_PIXEL];
  logic [WORD_W-1:0] xbar_memory [2][4];
  int errors;
  int local_returns;
  int xbar_returns;
  int sof_errors_sent;
  int sof_errors_seen;
  int frame_toggles;
  int full_rate_cycles;
  bit full_rate;
  bit random_gaps;
  bit traffic;

  // lane
  logic [BIN_W-1:0] pixel [2][HIST_BINS];
  logic [3:0]       offset [2];

  task automatic send_pair(input int frame, input int row, input int pair);
    int style;

    style = $urandom_range(2);
    for (int p = 0; p < 2; p++) begin
      offset[p] = ($urandom_range(3) == 0) ? 4'd15 : 4'($urandom);
      for (int j = 0; j < HIST_BINS; j++) begin
        pixel[p][j] = (style == 0) ? 16'(16'hb000 + $urandom_range(16'h4fff)) : 16'($urandom_range(16'h0fff));
      end
    end

    for (int k = 0; k < BEATS_PER_PIXEL; k++) begin
      logic [WORD_W-1:0] word;
      for (int i = 0; i < WORD_BINS; i++) begin
        int unsigned s;
        s = 0;
        for (int p = 0; p < 2; p++) begin
          if (8*k + i >= offset[p]) s += pixel[p][8*k + i - offset[p]];
        end
        word[i*BIN_W +: BIN_W] = sat(s);
      end
      if (row % 2 == 0) begin
        even_word[pair][k] = word;
      end else begin
        logic [WORD_W-1:0] total;
        logic              bank;
        for (int i = 0; i < WORD_BINS; i++) begin
          total[i*BIN_W +: BIN_W] = sat(int'(even_word[pair][k][i*BIN_W +: BIN_W]) + int'(word[i*BIN_W +: BIN_W]));
        end
        bank = 1'((k + pair) % 2);
        expect_local[bank].push_back({OP_ADD, ADDR_W'(4*pair + k/2),
                                      TAG_W'({(frame % 2 == 0), (row == ROWS - 1), 7'(row / 2)}), total});
      end
    end

    for (int beat = 0; beat < 2 * BEATS_PER_PIXEL; beat++) begin
      int p;
      int k;
      p = beat % 2;
      k = beat / 2;
      while (random_gaps && $urandom_range(4) == 0) begin
        fe_valid <= 1'b0;
        @(negedge clk);
      end
      fe_valid <= 1'b1;
      for (int i = 0; i < WORD_BINS; i++) fe_data[i*BIN_W +: BIN_W] <= pixel[p][8*k + i];
      fe_offset <= (k == 0) ? offset[p] : 4'($urandom);
      fe_sof <= (row == 0 && pair == 0 && beat == 0);
      if (random_gaps && $urandom_range(500) == 0) begin
        fe_sof <= !(row == 0 && pair == 0 && beat == 0);
        sof_errors_sent++;
      end
      do begin
        @(posedge clk);
      end while (!fe_ready);
      @(negedge clk);
    end
    fe_valid <= 1'b0;
  endtask

  // frames
  initial begin
    int row_start;

    fe_valid = 1'b0;
    hold = 1'b0;
    full_rate = 1'b1;
    random_gaps = 1'b0;
    traffic = 1'b0;
    repeat (8) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int row = 0; row < ROWS; row++) begin
        row_start = $time;
        for (int pair = 0; pair < PAIRS; pair++) send_pair(frame, row, pair);
        if (frame == 0 && row == 1) begin
          full_rate_cycles = ($time - row_start) / 1000;
        end
        if (frame == 0 && row == 1) begin
          random_gaps = 1'b1;
          traffic = 1'b1;
        end
      end
    end
    traffic = 1'b0;
    hold = 1'b0;
    repeat (40) @(negedge clk);

    $display("local returns %0d, crossbar returns %0d, errors %0d", local_returns, xbar_returns, errors);
    $display("row at full rate in %0d cycles, frame toggles %0d, framing errors sent %0d seen %0d",
             full_rate_cycles, frame_toggles, sof_errors_sent, sof_errors_seen);
    if (errors != 0 || expect_local[0].size() != 0 || expect_local[1].size() != 0
        || expect_xbar[0].size() != 0 || expect_xbar[1].size() != 0
        || local_returns != FRAMES * ROWS / 2 * PAIRS * BEATS_PER_PIXEL
        || full_rate_cycles != PAIRS * 2 * BEATS_PER_PIXEL || frame_toggles != FRAMES
        || sof_errors_seen != sof_errors_sent) begin
      $error("slice test failed");
    end
    $finish;
  end

  // hold and crossbar traffic
  int last_sreq [2];

  initial begin
    sreq_valid = 1'b0;
    last_sreq[0] = -10;
    last_sreq[1] = -10;
    forever begin
      @(negedge clk);
      sreq_valid <= 1'b0;
      if (traffic && $urandom_range(200) == 0) hold <= ~hold;
      if (!traffic) hold <= 1'b0;
      if (traffic && $urandom_range(3) == 0) begin
        int bank;
        int cycle;
        int slot;
        cycle = $time / 1000;
        bank = $urandom_range(1);
        slot = $urandom_range(3);
        if (cycle - last_sreq[bank] >= 4) begin
          sreq_valid <= 1'b1;
          sreq_bank <= 1'(bank);
          sreq_addr <= ADDR_W'(200 + slot);
          sreq_tag <= TAG_W'($urandom);
          sreq_data <= {4{32'($urandom)}};
          last_sreq[bank] = cycle;
          if (xbar_memory[bank][slot] === 'x || $urandom_range(1) == 0) begin
            sreq_op <= OP_WR;
            @(posedge clk);
            xbar_memory[bank][slot] = sreq_data;
          end else begin
            sreq_op <= OP_RD;
            @(posedge clk);
            expect_xbar[bank].push_back({OP_RD, sreq_addr, sreq_tag, xbar_memory[bank][slot]});
          end
        end
      end
    end
  end

  // returns and status
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({fe_ready, sret_valid, stat_frame, stat_sof_err})) begin
        $error("unknown control output");
        errors++;
      end
      if (stat_sof_err) sof_errors_seen++;
      if (sret_valid) begin
        if (sret_xbar) begin
          xbar_returns++;
          if (expect_xbar[sret_bank].size() == 0
              || {sret_op, sret_addr, sret_tag, sret_data} !== expect_xbar[sret_bank][0]) begin
            $error("crossbar return at bank %0d addr %0d not expected", sret_bank, sret_addr);
            errors++;
          end else begin
            void'(expect_xbar[sret_bank].pop_front());
          end
        end else begin
          local_returns++;
          if (expect_local[sret_bank].size() == 0
              || {sret_op, sret_addr, sret_tag, sret_data} !== expect_local[sret_bank][0]) begin
            $error("local return at bank %0d addr %0d tag %h: %h, expected %h", sret_bank, sret_addr,
                   sret_tag, sret_data, expect_local[sret_bank].size() ? expect_local[sret_bank][0] : '0);
            errors++;
          end else begin
            void'(expect_local[sret_bank].pop_front());
          end
        end
      end
    end
  end

  logic stat_frame_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stat_frame_last <= 1'b0;
    end else begin
      stat_frame_last <= stat_frame;
      if (stat_frame != stat_frame_last) frame_toggles++;
    end
  end

endmodule
