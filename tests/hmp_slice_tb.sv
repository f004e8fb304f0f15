module hmp_slice_tb;

  import hmp_pkg::*;

  localparam int SETTLE = 40;
  localparam int WATCHDOG = 600000;
  localparam int ROW_BEATS = PAIRS * 2 * BEATS_PER_PIXEL;

  typedef int queue_of_int [$];

  typedef struct packed {
    logic              xbar;
    logic [1:0]        op;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;
  } return_t;

  typedef struct packed {
    logic              bank;
    logic [1:0]        op;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;
  } word_t;

  // clock
  real  period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design
  logic                   rst_n;
  logic                   fe_valid;
  logic                   fe_ready;
  logic [WORD_W-1:0]      fe_data;
  logic [3:0]             fe_offset;
  logic                   fe_sof;
  logic                   hold;
  logic [ROWS_CODE_W-1:0] ctl_rows;
  logic                   stat_frame;
  logic                   stat_sof_err;
  logic                   sreq_valid;
  logic                   sreq_bank;
  logic [1:0]             sreq_op;
  logic [ADDR_W-1:0]      sreq_addr;
  logic [TAG_W-1:0]       sreq_tag;
  logic [WORD_W-1:0]      sreq_data;
  logic                   sret_valid;
  logic                   sret_xbar;
  logic                   sret_bank;
  logic [1:0]             sret_op;
  logic [ADDR_W-1:0]      sret_addr;
  logic [TAG_W-1:0]       sret_tag;
  logic [WORD_W-1:0]      sret_data;
  logic [1:0]             scan_in;
  logic [1:0]             scan_out;

  hmp_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_offset(fe_offset),
    .fe_sof(fe_sof),
    .hold(hold),
    .ctl_rows(ctl_rows),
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

  // random numbers
  logic [31:0] random_state;

  function automatic int unsigned random_below(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [BIN_W-1:0] sat(int unsigned value);
    return (value > 65535) ? 16'hffff : 16'(value);
  endfunction

  function automatic logic [WORD_W-1:0] add_words(logic [WORD_W-1:0] a, logic [WORD_W-1:0] b);
    logic [WORD_W-1:0] sum;
    for (int i = 0; i < WORD_BINS; i++) begin
      sum[i*BIN_W +: BIN_W] = sat(int'(a[i*BIN_W +: BIN_W]) + int'(b[i*BIN_W +: BIN_W]));
    end
    return sum;
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_BINS; i++) begin
      word[i*BIN_W +: BIN_W] = (random_below(4) == 0) ? 16'(16'hc000 + random_below(16'h4000))
                                                      : 16'(random_below(16'h1000));
    end
    return word;
  endfunction

  // cycle count since reset
  int count;
  int ticks;

  always @(posedge clk) begin
    ticks <= ticks + 1;
    count <= rst_n ? count + 1 : -1;
  end

  task automatic go_to(int cycle);
    while (count < cycle) @(negedge clk);
  endtask

  // expected bank contents and returns
  logic [WORD_W-1:0] memory [2][256];
  bit                known [2][256];
  return_t           expected [2][2][$];
  bit                ordered;
  bit                judge;
  int                errors;
  int                returns [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) $display("mismatch at cycle %0d: %s", count, message);
  endfunction

  function automatic void expect_return(logic bank, return_t value);
    expected[bank][ordered ? 1'b0 : value.xbar].push_back(value);
  endfunction

  function automatic void apply_local(word_t word);
    if (word.op == OP_WR) begin
      memory[word.bank][word.addr] = word.data;
      known[word.bank][word.addr] = 1'b1;
    end else begin
      memory[word.bank][word.addr] = add_words(memory[word.bank][word.addr], word.data);
      expect_return(word.bank, {1'b0, OP_ADD, word.addr, word.tag, memory[word.bank][word.addr]});
    end
  endfunction

  function automatic void apply_xbar(logic bank, logic [1:0] op, logic [ADDR_W-1:0] addr,
                                     logic [TAG_W-1:0] tag, logic [WORD_W-1:0] data);
    case (op)
      OP_WR: begin
        memory[bank][addr] = data;
        known[bank][addr] = 1'b1;
      end
      OP_ADD: begin
        memory[bank][addr] = add_words(memory[bank][addr], data);
        expect_return(bank, {1'b1, OP_ADD, addr, tag, memory[bank][addr]});
      end
      default: expect_return(bank, {1'b1, OP_RD, addr, tag, memory[bank][addr]});
    endcase
  endfunction

  // crossbar requests
  int last_request [2];

  // without valid, the request fields carry noise
  task automatic no_request();
    sreq_valid <= 1'b0;
    sreq_bank <= 1'($urandom);
    sreq_op <= 2'($urandom);
    sreq_addr <= ADDR_W'($urandom);
    sreq_tag <= TAG_W'($urandom);
    sreq_data <= {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic request(logic bank, logic [1:0] op, logic [ADDR_W-1:0] addr, bit model);
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;

    tag = TAG_W'(random_below(1 << TAG_W));
    data = random_word();
    if (count - last_request[bank] < 4) fail("bench broke the crossbar spacing");
    last_request[bank] = count;
    sreq_valid <= 1'b1;
    sreq_bank <= bank;
    sreq_op <= op;
    sreq_addr <= addr;
    sreq_tag <= tag;
    sreq_data <= data;
    if (model) apply_xbar(bank, op, addr, tag, data);
  endtask

  task automatic send(logic bank, logic [1:0] op, logic [ADDR_W-1:0] addr, bit model);
    request(bank, op, addr, model);
    @(negedge clk);
    no_request();
  endtask

  // lane beats and words
  logic [WORD_W-1:0] lane_data [$];
  logic [3:0]        lane_offset [$];
  logic              lane_sof [$];
  word_t             stream [$];
  bit                lane_gaps;
  int                beats_accepted;
  int                sof_errors_sent;
  int                sof_errors_seen;

  // loop bounds held in variables, so the simulator builds these loops
  // instead of unrolling them into every call
  int pairs;
  int pixel_bins;

  task automatic make_row(int frame, int row, int rows, bit model, bit sof_errors);
    logic [BIN_W-1:0]  pixel [2][HIST_BINS];
    logic [3:0]        offset [2];
    logic [WORD_W-1:0] data;
    logic              sof;
    word_t             word;
    int unsigned       sum;
    int                style;

    for (int pair = 0; pair < pairs; pair++) begin
      style = random_below(3);
      for (int p = 0; p < 2; p++) begin
        offset[p] = (random_below(4) == 0) ? 4'd15 : 4'(random_below(16));
        for (int j = 0; j < pixel_bins; j++) begin
          pixel[p][j] = (style == 0) ? 16'(16'hb000 + random_below(16'h5000)) : 16'(random_below(16'h1000));
        end
      end

      // shifted pair sum per word
      for (int k = 0; k < pixel_bins / WORD_BINS; k++) begin
        for (int i = 0; i < WORD_BINS; i++) begin
          sum = 0;
          for (int p = 0; p < 2; p++) begin
            if (8*k + i >= offset[p]) sum += pixel[p][8*k + i - offset[p]];
          end
          data[i*BIN_W +: BIN_W] = sat(sum);
        end
        word.bank = 1'((k + pair) % 2);
        word.op = (row % 2 == 0) ? OP_WR : OP_ADD;
        word.addr = ADDR_W'(4*pair + k/2);
        word.tag = TAG_W'({(frame % 2 == 0), (row == rows - 1), 7'(row / 2)});
        word.data = data;
        stream.push_back(word);
        if (model) apply_local(word);
      end

      // beats a0 b0 a1 b1 up to a7 b7
      for (int beat = 0; beat < 2 * pixel_bins / WORD_BINS; beat++) begin
        for (int i = 0; i < WORD_BINS; i++) begin
          data[i*BIN_W +: BIN_W] = pixel[beat % 2][8*(beat/2) + i];
        end
        sof = (row == 0 && pair == 0 && beat == 0);
        if (sof_errors && random_below(500) == 0) begin
          sof = ~sof;
          sof_errors_sent++;
        end
        lane_data.push_back(data);
        lane_offset.push_back((beat < 2) ? offset[beat % 2] : 4'(random_below(16)));
        lane_sof.push_back(sof);
      end
    end
  endtask

  initial begin
    fe_valid = 1'b0;
    fe_data = '0;
    fe_offset = '0;
    fe_sof = 1'b0;
    forever begin
      @(negedge clk);
      if (lane_data.size() == 0 || !rst_n || (lane_gaps && random_below(5) == 0)) begin
        fe_valid <= 1'b0;
        fe_data <= {$urandom, $urandom, $urandom, $urandom};
        fe_offset <= 4'($urandom);
        fe_sof <= 1'($urandom);
      end else begin
        fe_valid <= 1'b1;
        fe_data <= lane_data[0];
        fe_offset <= lane_offset[0];
        fe_sof <= lane_sof[0];
        do begin
          @(posedge clk);
        end while (!fe_ready);
        void'(lane_data.pop_front());
        void'(lane_offset.pop_front());
        void'(lane_sof.pop_front());
        beats_accepted++;
      end
    end
  end

  // local queues as the bench sees them
  word_t local_queue [2][$];
  int    next_word;

  // wait with hold high, then move words into the queues in lane order while
  // their bank has room, which is where ingress stops
  task automatic settle();
    repeat (SETTLE) begin
      @(negedge clk);
      no_request();
      hold <= 1'b1;
    end
    while (next_word < stream.size() && beats_accepted >= 2 * next_word + 2
           && local_queue[stream[next_word].bank].size() < LOCAL_QUEUE_DEPTH) begin
      local_queue[stream[next_word].bank].push_back(stream[next_word]);
      next_word++;
    end
  endtask

  // release every queued and remaining word with no crossbar traffic
  task automatic drain();
    for (int b = 0; b < 2; b++) begin
      while (local_queue[b].size() != 0) apply_local(local_queue[b].pop_front());
    end
    while (next_word < stream.size()) begin
      apply_local(stream[next_word]);
      next_word++;
    end
    @(negedge clk);
    hold <= 1'b0;
    while (lane_data.size() != 0) @(negedge clk);
    repeat (40) @(negedge clk);
    hold <= 1'b1;
  endtask

  // forwarding cases
  localparam int NONE = 0;
  int forwards [2][2];

  // an optional crossbar operation in slot p, the local head in slot p+2 and
  // an optional crossbar operation in slot p+4, all on one word, then a
  // crossbar read of that word at least two slots later
  task automatic episode(logic bank, int earlier, int later);
    logic [1:0]        earlier_op;
    logic [1:0]        later_op;
    logic [ADDR_W-1:0] addr;
    int                first;
    int                earlier_at;
    int                later_at;
    int                check_at;
    int                from;

    addr = local_queue[bank][0].addr;
    earlier_op = (earlier == 1) ? OP_WR : (earlier == 2) ? OP_ADD : OP_RD;
    later_op = (later == 1) ? OP_ADD : OP_RD;

    first = count + 4;
    if (first % 2 != int'(bank)) first++;
    earlier_at = (earlier == NONE) ? -100 : first - 1 - int'(random_below(2));
    later_at = (later == NONE) ? -100 : (earlier_at == first - 1) ? first + 3 : first + 2 + int'(random_below(2));
    check_at = first + 5;
    if (earlier_at + 4 > check_at) check_at = earlier_at + 4;
    if (later_at + 4 > check_at) check_at = later_at + 4;

    if (earlier != NONE && local_queue[bank][0].op == OP_ADD && earlier_op != OP_RD) forwards[bank][0]++;
    if (later != NONE) forwards[bank][1]++;

    from = count;
    for (int n = from; n <= check_at + 1; n++) begin
      go_to(n);
      no_request();

      // hold low in cycle p+1 lets the head take slot p+2 alone
      hold <= (n != first + 1);
      if (n == earlier_at) request(bank, earlier_op, addr, 1'b1);
      if (n == first + 1) apply_local(local_queue[bank].pop_front());
      if (n == later_at) request(bank, later_op, addr, 1'b1);
      if (n == check_at) request(bank, OP_RD, addr, 1'b1);
    end
  endtask

  task automatic reset_slice();
    judge = 1'b0;
    rst_n <= 1'b0;
    repeat (16) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    judge = 1'b1;
    last_request[0] = -10;
    last_request[1] = -10;
  endtask

  task automatic forward_test();
    int    turn;
    logic  bank;
    int    cycle;

    ordered = 1'b1;
    hold <= 1'b1;
    reset_slice();

    // row 0 writes, row 1 adds, each first taken one word at a time
    for (int row = 0; row < 2; row++) begin
      make_row(0, row, 8, 1'b0, 1'b0);
      settle();
      turn = 0;
      for (int e = 0; e < ((row == 0) ? 24 : 48); e++) begin
        bank = 1'(e % 2);
        if (local_queue[bank].size() == 0) bank = ~bank;
        if (local_queue[bank].size() == 0) break;
        episode(bank, (e / 2) % ((row == 0) ? 2 : 4), (e / ((row == 0) ? 4 : 8)) % 3);
        settle();
      end
      drain();
    end
    repeat (20) @(negedge clk);

    // reset while a bank 0 read is between its slot and its return
    send(1'b0, OP_WR, 8'd9, 1'b1);
    repeat (3) @(negedge clk);
    send(1'b0, OP_RD, 8'd9, 1'b0);
    cycle = count;
    if (cycle % 2 != 0) cycle++;
    go_to(cycle);
    reset_slice();
    repeat (30) @(negedge clk);

    // bank contents survive the reset
    send(1'b0, OP_RD, 8'd9, 1'b1);
    send(1'b1, OP_WR, 8'd9, 1'b1);
    repeat (3) @(negedge clk);
    send(1'b1, OP_ADD, 8'd9, 1'b1);
    repeat (20) @(negedge clk);

    $display("forwarding cases: bank 0 %0d to local, %0d to crossbar; bank 1 %0d to local, %0d to crossbar",
             forwards[0][0], forwards[0][1], forwards[1][0], forwards[1][1]);
    if (forwards[0][0] == 0 || forwards[0][1] == 0 || forwards[1][0] == 0 || forwards[1][1] == 0) begin
      fail("a forwarding case was never reached");
    end
    if (returns[0] != PAIRS * BEATS_PER_PIXEL) fail($sformatf("%0d local returns", returns[0]));
  endtask

  // lane traffic with crossbar requests on the upper words
  task automatic traffic_test();
    logic [ADDR_W-1:0] upper [2][6];
    int                row_start;
    int                full_rate_cycles;
    int                frame_toggles;
    logic              frame_last;
    bit                traffic;
    int                rows;
    int                total_rows;

    ordered = 1'b0;
    hold <= 1'b0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < 6; i++) upper[b][i] = ADDR_W'(128 + random_below(128));
    end
    reset_slice();
    total_rows = 0;
    for (int f = 0; f < frame_codes.size(); f++) begin
      rows = 8 * (frame_codes[f] + 1);
      for (int r = 0; r < rows; r++) begin
        make_row(f, r, rows, 1'b1, total_rows >= 2);
        total_rows++;
      end
    end

    traffic = 1'b0;
    row_start = 0;
    full_rate_cycles = 0;
    frame_toggles = 0;
    frame_last = 1'b0;
    while (lane_data.size() != 0 || beats_accepted < total_rows * ROW_BEATS) begin
      @(negedge clk);
      no_request();
      if (stat_frame != frame_last) frame_toggles++;
      frame_last = stat_frame;
      if (beats_accepted == ROW_BEATS && row_start == 0) row_start = ticks;
      if (beats_accepted == 2 * ROW_BEATS && full_rate_cycles == 0) begin
        full_rate_cycles = ticks - row_start;
        lane_gaps = 1'b1;
        traffic = 1'b1;
      end
      if (traffic && random_below(200) == 0) hold <= ~hold;
      if (traffic && random_below(3) == 0) begin
        logic              bank;
        logic [ADDR_W-1:0] addr;
        logic [1:0]        op;
        bank = 1'(random_below(2));
        addr = upper[bank][random_below(6)];
        op = 2'(random_below(3));
        if (!known[bank][addr]) op = OP_WR;
        if (count - last_request[bank] >= 4) request(bank, op, addr, 1'b1);
      end
    end
    hold <= 1'b0;
    repeat (60) begin
      @(negedge clk);
      no_request();
      if (stat_frame != frame_last) frame_toggles++;
      frame_last = stat_frame;
    end

    $display("%0d frames of %0d rows in all, row at full rate in %0d cycles, frame toggles %0d, framing errors sent %0d seen %0d",
             frame_codes.size(), total_rows, full_rate_cycles, frame_toggles, sof_errors_sent, sof_errors_seen);
    if (full_rate_cycles != ROW_BEATS) fail("row not taken at full rate");
    if (frame_toggles != frame_codes.size()) fail("stat_frame toggles");
    if (sof_errors_seen != sof_errors_sent) fail("framing error pulses");
    if (returns[0] != total_rows / 2 * PAIRS * BEATS_PER_PIXEL) fail($sformatf("%0d local returns", returns[0]));
  endtask

  // scan_en and test_mode stay low, so the chain inputs may move
  always @(negedge clk) begin
    scan_in <= 2'($urandom);
  end

  // rows code by frame parity, as the top keeps it
  // The entry of the parity that no frame uses holds a random code, so a
  // read of ctl_rows outside the end of a row shows up in the tags.
  int                     frame_codes [$];
  logic [ROWS_CODE_W-1:0] rows_entry [2];
  logic                   rows_entry_parity;
  int                     frames_begun;

  always @(negedge clk) begin
    ctl_rows <= rows_entry[stat_frame];
  end

  // status outputs, one register behind the accepted beat
  int   beat_number;
  int   frame_end;
  int   frame_index;
  logic reset_seen = 1'b1;
  logic status_reset = 1'b1;
  logic first_pending;
  logic error_pending;
  logic frame_wanted;
  logic error_wanted;

  always @(posedge clk) begin
    reset_seen <= rst_n;
    status_reset <= reset_seen;
    if (!reset_seen) begin
      beat_number <= 0;
      frame_end <= 0;
      frame_index <= 0;
      first_pending <= 1'b0;
      error_pending <= 1'b0;
      frame_wanted <= 1'b0;
      error_wanted <= 1'b0;
    end else begin
      frame_wanted <= frame_wanted ^ first_pending;
      error_wanted <= error_pending;
      first_pending <= 1'b0;
      error_pending <= 1'b0;
      if (fe_valid && fe_ready) begin
        bit first;
        first = (beat_number == frame_end);
        if (first) begin
          frame_end <= frame_end + ROW_BEATS * 8 * ((frame_index < frame_codes.size()) ? frame_codes[frame_index] + 1 : 1);
          frame_index <= frame_index + 1;
        end
        first_pending <= first;
        error_pending <= (fe_sof != first);
        beat_number <= beat_number + 1;
      end
    end

    // frames take their codes from the entry that stat_frame selects
    if (!rst_n) begin
      frames_begun = 0;
      rows_entry[1] = ROWS_CODE_W'((frame_codes.size() > 0) ? frame_codes[0] : 0);
      rows_entry[0] = ROWS_CODE_W'(random_below(32));
    end else if (stat_frame != rows_entry_parity) begin
      frames_begun++;
      rows_entry[~stat_frame] = ROWS_CODE_W'((frames_begun < frame_codes.size()) ? frame_codes[frames_begun] : random_below(32));
    end
    rows_entry_parity = stat_frame;

    // every status output from reset on
    if (!status_reset && !reset_seen && !rst_n) begin
      if ({fe_ready, sret_valid, stat_frame, stat_sof_err} !== 4'b0) fail("status output not cleared by reset");
    end else if (judge && rst_n) begin
      if (stat_frame !== frame_wanted) fail($sformatf("stat_frame %b, want %b", stat_frame, frame_wanted));
      if (stat_sof_err !== error_wanted) fail($sformatf("stat_sof_err %b, want %b", stat_sof_err, error_wanted));
    end
  end

  // returns and status
  always @(posedge clk) begin
    if (judge && rst_n) begin
      if ($isunknown({fe_ready, sret_valid, stat_frame, stat_sof_err})) fail("unknown control output");
      if (stat_sof_err) sof_errors_seen++;
      if (sret_valid) begin
        return_t actual;
        logic    source;
        actual = {sret_xbar, sret_op, sret_addr, sret_tag, sret_data};
        source = ordered ? 1'b0 : sret_xbar;
        returns[sret_xbar]++;
        if ($isunknown({sret_xbar, sret_bank})) begin
          fail("unknown return bank");
        end else if (expected[sret_bank][source].size() == 0) begin
          fail($sformatf("return at bank %0d addr %0d not expected", sret_bank, sret_addr));
        end else begin
          return_t wanted;
          wanted = expected[sret_bank][source].pop_front();
          if (actual !== wanted) begin
            fail($sformatf("bank %0d return %h, expected %h", sret_bank, actual, wanted));
          end
        end
      end
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // rows codes of the frames, as in +ctl_rows=31,0
  function automatic queue_of_int read_codes(string text);
    queue_of_int result;
    int          value;
    value = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        result.push_back(value);
        value = 0;
      end else begin
        value = 10 * value + int'(text[i] - "0");
      end
    end
    return result;
  endfunction

  // test choice
  initial begin
    string test;
    int    seed;
    string codes;

    rst_n = 1'b0;
    hold = 1'b1;
    ctl_rows = '0;
    sreq_valid = 1'b0;
    sreq_bank = 1'b0;
    sreq_op = OP_WR;
    sreq_addr = '0;
    sreq_tag = '0;
    sreq_data = '0;
    count = -1;
    ticks = 0;
    judge = 1'b0;
    errors = 0;
    returns = '{0, 0};
    lane_gaps = 1'b0;
    beats_accepted = 0;
    sof_errors_sent = 0;
    sof_errors_seen = 0;
    next_word = 0;
    pairs = PAIRS;
    pixel_bins = HIST_BINS;
    forwards = '{'{0, 0}, '{0, 0}};
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 256; a++) begin
        memory[b][a] = '0;
        known[b][a] = 1'b0;
      end
    end

    test = "forward";
    seed = 1;
    codes = "0,1,0";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ctl_rows=%s", codes));
    if (test == "forward") codes = "0";
    frame_codes = read_codes(codes);
    random_state = 32'h9e3779b9 ^ 32'(seed);
    repeat (4) @(negedge clk);

    case (test)
      "forward": forward_test();
      "traffic": traffic_test();
      default: fail($sformatf("unknown test %s", test));
    endcase

    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < 2; s++) begin
        int missing;
        missing = expected[b][s].size();
        if (missing != 0) fail($sformatf("%0d returns missing at bank %0d", missing, b));
      end
    end
    $display("test %s: local returns %0d, crossbar returns %0d, mismatches %0d", test, returns[0], returns[1], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      // the simulator may stop at $error, so the verdict goes first
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
