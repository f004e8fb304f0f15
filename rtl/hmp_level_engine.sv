module hmp_level_engine
  import hmp_pkg::*;
#(
  parameter int BLOCKS = 4,
  parameter int HOLD_WINDOW = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [13:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [13:0]         scan_out,

  output logic                lreq0_valid,
  input  logic                lreq0_ready,
  output logic [2:0]          lreq0_bank,
  output logic [1:0]          lreq0_op,
  output logic [ADDR_W-1:0]   lreq0_addr,
  output logic [TAG_W-1:0]    lreq0_tag,
  output logic [WORD_W-1:0]   lreq0_data,

  output logic                lreq1_valid,
  input  logic                lreq1_ready,
  output logic [2:0]          lreq1_bank,
  output logic [1:0]          lreq1_op,
  output logic [ADDR_W-1:0]   lreq1_addr,
  output logic [TAG_W-1:0]    lreq1_tag,
  output logic [WORD_W-1:0]   lreq1_data,

  input  logic                lret0_valid,
  input  logic                lret0_xbar,
  input  logic                lret0_bank,
  input  logic [1:0]          lret0_op,
  input  logic [ADDR_W-1:0]   lret0_addr,
  input  logic [TAG_W-1:0]    lret0_tag,
  input  logic [WORD_W-1:0]   lret0_data,

  input  logic                lret1_valid,
  input  logic                lret1_xbar,
  input  logic                lret1_bank,
  input  logic [1:0]          lret1_op,
  input  logic [ADDR_W-1:0]   lret1_addr,
  input  logic [TAG_W-1:0]    lret1_tag,
  input  logic [WORD_W-1:0]   lret1_data,

  input  logic                lret2_valid,
  input  logic                lret2_xbar,
  input  logic                lret2_bank,
  input  logic [1:0]          lret2_op,
  input  logic [ADDR_W-1:0]   lret2_addr,
  input  logic [TAG_W-1:0]    lret2_tag,
  input  logic [WORD_W-1:0]   lret2_data,

  input  logic                lret3_valid,
  input  logic                lret3_xbar,
  input  logic                lret3_bank,
  input  logic [1:0]          lret3_op,
  input  logic [ADDR_W-1:0]   lret3_addr,
  input  logic [TAG_W-1:0]    lret3_tag,
  input  logic [WORD_W-1:0]   lret3_data,

  output logic [QUARTERS-1:0] lhold,

  output logic                pd_valid,
  input  logic                pd_ready,
  output logic [OUT_W-1:0]    pd_data,
  output logic [1:0]          pd_level,
  output logic [6:0]          pd_x,
  output logic [6:0]          pd_y,
  output logic                pd_last,
  output logic                pd_eof
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam int BLOCK_W = $clog2(BLOCKS);

  assign scan_out = '0;

  // local reset and test enable
  logic local_rst_n;
  logic gate_test;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  assign gate_test = scan_en | test_mode;

  // return in
  logic              in_valid [QUARTERS];
  logic              in_xbar [QUARTERS];
  logic              in_bank [QUARTERS];
  logic [1:0]        in_op [QUARTERS];
  logic [ADDR_W-1:0] in_addr [QUARTERS];
  logic [TAG_W-1:0]  in_tag [QUARTERS];
  logic [WORD_W-1:0] in_data [QUARTERS];

  logic              port_valid [QUARTERS];
  logic              port_xbar [QUARTERS];
  logic              port_bank [QUARTERS];
  logic [1:0]        port_op [QUARTERS];
  logic [ADDR_W-1:0] port_addr [QUARTERS];
  logic [TAG_W-1:0]  port_tag [QUARTERS];
  logic [WORD_W-1:0] port_data [QUARTERS];

  assign port_valid = '{lret0_valid, lret1_valid, lret2_valid, lret3_valid};
  assign port_xbar = '{lret0_xbar, lret1_xbar, lret2_xbar, lret3_xbar};
  assign port_bank = '{lret0_bank, lret1_bank, lret2_bank, lret3_bank};
  assign port_op = '{lret0_op, lret1_op, lret2_op, lret3_op};
  assign port_addr = '{lret0_addr, lret1_addr, lret2_addr, lret3_addr};
  assign port_tag = '{lret0_tag, lret1_tag, lret2_tag, lret3_tag};
  assign port_data = '{lret0_data, lret1_data, lret2_data, lret3_data};

  for (genvar s = 0; s < QUARTERS; s++) begin : g_return_in
    logic              data_clk;
    logic [WORD_W-1:0] stored;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        in_valid[s] <= 1'b0;
      end else begin
        in_valid[s] <= port_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      in_xbar[s] <= port_xbar[s];
      in_bank[s] <= port_bank[s];
      in_op[s] <= port_op[s];
      in_addr[s] <= port_addr[s];
      in_tag[s] <= port_tag[s];
    end

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable(port_valid[s] | ~local_rst_n),
      .test_mode(gate_test),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= port_data[s];
    end

    assign in_data[s] = stored;
  end

  // return decode, registered beside the return registers
  logic [QUARTERS-1:0] local_valid;
  logic [QUARTERS-1:0] fine_return;
  logic [QUARTERS-1:0] coarse_return;
  logic [1:0]          return_quarter [QUARTERS];
  logic [3:0]          return_region [QUARTERS];
  logic [2:0]          return_word [QUARTERS];
  logic [2:0]          coarse_region [QUARTERS];
  logic [5:0]          return_row [QUARTERS];
  logic [QUARTERS-1:0] return_parity;
  logic [QUARTERS-1:0] return_last;
  logic [QUARTERS-1:0] crossbar_return [QUARTERS];

  for (genvar s = 0; s < QUARTERS; s++) begin : g_decode
    logic       add_return;
    logic       coarse8;
    logic [1:0] quarter;
    logic [2:0] bank;

    assign add_return = port_valid[s] & port_xbar[s] & (port_op[s] == OP_ADD);
    assign coarse8 = port_addr[s][6];
    assign quarter = coarse8 ? port_addr[s][4:3] : port_addr[s][5:4];
    assign bank = {2'(s), port_bank[s]};

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        local_valid[s] <= 1'b0;
        fine_return[s] <= 1'b0;
        coarse_return[s] <= 1'b0;
        for (int q = 0; q < QUARTERS; q++) begin
          crossbar_return[q][s] <= 1'b0;
        end
      end else begin
        local_valid[s] <= port_valid[s] & !port_xbar[s];
        fine_return[s] <= add_return & !coarse8;
        coarse_return[s] <= add_return & coarse8;
        for (int q = 0; q < QUARTERS; q++) begin
          crossbar_return[q][s] <= port_valid[s] & port_xbar[s] & (quarter == 2'(q));
        end
      end
    end

    always_ff @(posedge clk) begin
      return_quarter[s] <= quarter;
      return_region[s] <= port_addr[s][3:0];
      coarse_region[s] <= port_addr[s][2:0];
      return_word[s] <= bank - port_addr[s][2:0] - {quarter, 1'b0};
    end

    assign return_row[s] = in_tag[s][5:0];
    assign return_parity[s] = in_tag[s][8];
    assign return_last[s] = in_tag[s][7];
  end

  // crossbar return of each quarter, at most one per cycle
  logic [WORD_W-1:0]  quarter_data [QUARTERS];
  logic [QUARTERS-1:0] read_valid;
  logic [BLOCK_W-1:0] read_block [QUARTERS];
  logic [2:0]         read_word [QUARTERS];
  logic [2:0]         read_bank [QUARTERS];

  for (genvar q = 0; q < QUARTERS; q++) begin : g_crossbar
    always_comb begin
      quarter_data[q] = '0;
      read_valid[q] = 1'b0;
      read_block[q] = '0;
      read_word[q] = '0;
      read_bank[q] = '0;
      for (int s = 0; s < QUARTERS; s++) begin
        if (crossbar_return[q][s]) begin
          quarter_data[q] = quarter_data[q] | in_data[s];
          read_valid[q] = read_valid[q] | (in_op[s] == OP_RD);
          read_block[q] = read_block[q] | in_tag[s][3 +: BLOCK_W];
          read_word[q] = read_word[q] | in_tag[s][2:0];
          read_bank[q] = read_bank[q] | {2'(s), in_bank[s]};
        end
      end
    end
  end

  // flags and read-back order
  logic [QUARTERS-1:0] done_valid;
  logic [15:0]         done_meta [QUARTERS];
  logic                out_parity;
  logic [QUARTERS-1:0] alloc_request;
  logic [15:0]         alloc_meta [QUARTERS];
  logic [ADDR_W-1:0]   alloc_addr [QUARTERS];
  logic [2:0]          alloc_base [QUARTERS];
  logic [QUARTERS-1:0] alloc_grant;
  logic [63:0]         flag4;
  logic [31:0]         flag8;

  hmp_level_sequencer u_sequencer (
    .clk(clk),
    .rst_n(local_rst_n),
    .fine_valid(fine_return),
    .fine_quarter(return_quarter),
    .fine_region(return_region),
    .fine_word(return_word),
    .fine_row(return_row),
    .fine_parity(return_parity),
    .fine_last(return_last),
    .coarse_valid(coarse_return),
    .coarse_quarter(return_quarter),
    .coarse_region(coarse_region),
    .coarse_word(return_word),
    .done_valid(done_valid),
    .done_meta(done_meta),
    .out_parity(out_parity),
    .alloc_request(alloc_request),
    .alloc_meta(alloc_meta),
    .alloc_addr(alloc_addr),
    .alloc_base(alloc_base),
    .alloc_grant(alloc_grant),
    .flag4(flag4),
    .flag8(flag8)
  );

  // shares
  logic [QUARTERS-1:0] share_hold;
  logic [QUARTERS-1:0] quarter_blocked;
  logic [7:0]          read_pending [QUARTERS][BLOCKS];
  logic [ADDR_W-1:0]   read_addr [QUARTERS][BLOCKS];
  logic [2:0]          read_base [QUARTERS][BLOCKS];
  logic [7:0]          oldest_pending [QUARTERS];
  logic [BLOCK_W-1:0]  oldest_block [QUARTERS];
  logic [QUARTERS-1:0] read_issued;
  logic [BLOCK_W-1:0]  issue_block [QUARTERS];
  logic [7:0]          issue_bank [QUARTERS];
  logic [QUARTERS-1:0] head_present;
  logic [QUARTERS-1:0] head_valid;
  logic [QUARTERS-1:0] words_stopped;
  logic [BLOCK_W-1:0]  head_block [QUARTERS];
  logic [15:0]         head_meta [QUARTERS];
  logic [QUARTERS-1:0] start;
  logic [BLOCK_W-1:0]  start_block;
  logic [QUARTERS-1:0] release_block;
  logic [BLOCK_W-1:0]  active_block;
  logic [1:0]          beat;
  logic [OUT_W-1:0]    share_beat [QUARTERS];

  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    hmp_share #(
      .BLOCKS(BLOCKS),
      .WINDOW(HOLD_WINDOW)
    ) u_share (
      .clk(clk),
      .rst_n(local_rst_n),
      .gate_test(gate_test),
      .out_parity(out_parity),
      .write_blocked(quarter_blocked[q]),
      .local_valid(local_valid[q]),
      .local_pair(in_addr[q][6:2]),
      .local_word({in_addr[q][1:0], in_bank[q] ^ in_addr[q][2]}),
      .local_row(in_tag[q][6:0]),
      .local_parity(in_tag[q][8]),
      .local_last(in_tag[q][7]),
      .local_data(in_data[q]),
      .read_valid(read_valid[q]),
      .read_block(read_block[q]),
      .read_word(read_word[q]),
      .read_bank(read_bank[q]),
      .read_data(quarter_data[q]),
      .alloc_request(alloc_request[q]),
      .alloc_meta(alloc_meta[q]),
      .alloc_addr(alloc_addr[q]),
      .alloc_base(alloc_base[q]),
      .alloc_grant(alloc_grant[q]),
      .pending(read_pending[q]),
      .block_addr(read_addr[q]),
      .block_base(read_base[q]),
      .oldest_pending(oldest_pending[q]),
      .oldest_block(oldest_block[q]),
      .issue_valid(read_issued[q]),
      .issue_block(issue_block[q]),
      .issue_bank(issue_bank[q]),
      .done_valid(done_valid[q]),
      .done_meta(done_meta[q]),
      .head_present(head_present[q]),
      .head_valid(head_valid[q]),
      .head_block(head_block[q]),
      .head_meta(head_meta[q]),
      .start(start[q]),
      .start_block(start_block),
      .release_block(release_block[q]),
      .active_block(active_block),
      .beat(beat),
      .beat_data(share_beat[q]),
      .words_stopped(words_stopped[q]),
      .hold_request(share_hold[q])
    );
  end

  // 4x4 pairing from the 2x2 beats that leave
  logic              capture;
  logic [15:0]       capture_slot;
  logic [4:0]        capture_pair;
  logic [6:0]        capture_row;
  logic              capture_parity;
  logic              capture_last;
  logic [OUT_W-1:0]  capture_data;

  logic [31:0]       fine_ready;
  logic [31:0]       fine_written;
  logic [3:0]        fine_region [32];
  logic [2:0]        fine_bank [32];
  logic [31:0]       fine_add;
  logic [5:0]        fine_row [32];
  logic [31:0]       fine_parity;
  logic [31:0]       fine_last;
  logic [WORD_W-1:0] fine_data [32];
  logic [3:0]        fine_free [QUARTERS];
  logic [31:0]       fine_sent;

  hmp_fine_merge u_fine (
    .clk(clk),
    .rst_n(local_rst_n),
    .gate_test(gate_test),
    .capture(capture),
    .capture_slot(capture_slot),
    .capture_pair(capture_pair),
    .capture_row(capture_row),
    .capture_parity(capture_parity),
    .capture_last(capture_last),
    .capture_data(capture_data),
    .sent(fine_sent),
    .ready(fine_ready),
    .written(fine_written),
    .region(fine_region),
    .bank(fine_bank),
    .add(fine_add),
    .row(fine_row),
    .parity(fine_parity),
    .last(fine_last),
    .data(fine_data),
    .free(fine_free)
  );

  // 8x8 pairing from the finished 4x4 words
  logic [63:0]       coarse_ready;
  logic [63:0]       coarse_half;
  logic [2:0]        coarse_entry_region [64];
  logic [63:0]       coarse_odd;
  logic [2:0]        coarse_bank [64];
  logic [63:0]       coarse_add;
  logic [4:0]        coarse_row [64];
  logic [63:0]       coarse_parity;
  logic [63:0]       coarse_last;
  logic [WORD_W-1:0] coarse_data [64];
  logic [63:0]       coarse_sent;

  hmp_coarse_merge u_coarse (
    .clk(clk),
    .rst_n(local_rst_n),
    .gate_test(gate_test),
    .in_valid(fine_return),
    .in_quarter(return_quarter),
    .in_region(return_region),
    .in_word(return_word),
    .in_row(return_row),
    .in_parity(return_parity),
    .in_last(return_last),
    .quarter_data(quarter_data),
    .sent(coarse_sent),
    .ready(coarse_ready),
    .half(coarse_half),
    .region(coarse_entry_region),
    .odd(coarse_odd),
    .bank(coarse_bank),
    .add(coarse_add),
    .row(coarse_row),
    .parity(coarse_parity),
    .last(coarse_last),
    .data(coarse_data)
  );

  // writes wait for unread slots, 4x4 adds for room in the 8x8 pairing
  // The permissions are registered and withheld for the cycle after an entry
  // is written, so that they always describe the entry as it stands.
  logic [31:0]         fine_allowed;
  logic [63:0]         coarse_allowed;
  logic [31:0]         fine_blocked;
  logic [63:0]         coarse_blocked;
  logic [63:0]         coarse_written;

  always_comb begin
    coarse_written = '0;
    for (int s = 0; s < QUARTERS; s++) begin
      if (fine_return[s]) begin
        coarse_written[16 * return_quarter[s] + 8 * return_region[s][1] + 64'(return_word[s])] = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < 32; e++) begin : g_fine_allowed
    logic       fine_flag;
    logic       coarse_room;
    logic [5:0] pair_entry;

    assign fine_flag = flag4[{2'(e / 8), fine_region[e]}];
    assign pair_entry = {2'(e / 8), fine_region[e][1], 3'(e % 8)};
    assign coarse_room = !coarse_ready[pair_entry] & (!coarse_half[pair_entry]
      | (coarse_entry_region[pair_entry] == fine_region[e][3:1] & coarse_odd[pair_entry] != fine_region[e][0]));
    assign fine_blocked[e] = fine_ready[e] & !fine_add[e] & fine_flag;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        fine_allowed[e] <= 1'b0;
      end else begin
        fine_allowed[e] <= !fine_written[e] & (fine_add[e] ? coarse_room : !fine_flag);
      end
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_coarse_allowed
    logic coarse_flag;

    assign coarse_flag = flag8[{2'(e / 16), coarse_entry_region[e]}];
    assign coarse_blocked[e] = coarse_ready[e] & !coarse_add[e] & coarse_flag;

    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        coarse_allowed[e] <= 1'b0;
      end else begin
        coarse_allowed[e] <= !coarse_written[e] & (coarse_add[e] | !coarse_flag);
      end
    end
  end

  for (genvar q = 0; q < QUARTERS; q++) begin : g_blocked
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        quarter_blocked[q] <= 1'b0;
      end else begin
        quarter_blocked[q] <= |{fine_blocked[8*q +: 8], coarse_blocked[16*q +: 16]};
      end
    end
  end

  // requests
  logic [1:0]        req_valid;
  logic [1:0]        req_ready;
  logic [2:0]        req_bank [2];
  logic [1:0]        req_op [2];
  logic [ADDR_W-1:0] req_addr [2];
  logic [TAG_W-1:0]  req_tag [2];
  logic [WORD_W-1:0] req_data [2];

  assign req_ready = {lreq1_ready, lreq0_ready};

  hmp_request_picker #(
    .BLOCKS(BLOCKS)
  ) u_picker (
    .clk(clk),
    .rst_n(local_rst_n),
    .gate_test(gate_test),
    .fine_ready(fine_ready),
    .fine_allowed(fine_allowed),
    .fine_bank(fine_bank),
    .fine_add(fine_add),
    .fine_region(fine_region),
    .fine_row(fine_row),
    .fine_parity(fine_parity),
    .fine_last(fine_last),
    .fine_data(fine_data),
    .fine_sent(fine_sent),
    .coarse_ready(coarse_ready),
    .coarse_allowed(coarse_allowed),
    .coarse_bank(coarse_bank),
    .coarse_add(coarse_add),
    .coarse_region(coarse_entry_region),
    .coarse_row(coarse_row),
    .coarse_parity(coarse_parity),
    .coarse_last(coarse_last),
    .coarse_data(coarse_data),
    .coarse_sent(coarse_sent),
    .read_pending(read_pending),
    .read_addr(read_addr),
    .read_base(read_base),
    .oldest_pending(oldest_pending),
    .oldest_block(oldest_block),
    .read_issued(read_issued),
    .read_block(issue_block),
    .read_bank(issue_bank),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_bank(req_bank),
    .req_op(req_op),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .req_data(req_data)
  );

  assign lreq0_valid = req_valid[0];
  assign lreq0_bank = req_bank[0];
  assign lreq0_op = req_op[0];
  assign lreq0_addr = req_addr[0];
  assign lreq0_tag = req_tag[0];
  assign lreq0_data = req_data[0];
  assign lreq1_valid = req_valid[1];
  assign lreq1_bank = req_bank[1];
  assign lreq1_op = req_op[1];
  assign lreq1_addr = req_addr[1];
  assign lreq1_tag = req_tag[1];
  assign lreq1_data = req_data[1];

  // output
  hmp_formatter #(
    .BLOCKS(BLOCKS)
  ) u_formatter (
    .clk(clk),
    .rst_n(local_rst_n),
    .gate_test(gate_test),
    .head_present(head_present),
    .head_valid(head_valid),
    .head_block(head_block),
    .head_meta(head_meta),
    .share_beat(share_beat),
    .start(start),
    .start_block(start_block),
    .release_block(release_block),
    .active_block(active_block),
    .beat(beat),
    .fine_free(fine_free),
    .quarter_held(lhold),
    .words_stopped(words_stopped),
    .out_parity(out_parity),
    .capture(capture),
    .capture_slot(capture_slot),
    .capture_pair(capture_pair),
    .capture_row(capture_row),
    .capture_parity(capture_parity),
    .capture_last(capture_last),
    .capture_data(capture_data),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_level(pd_level),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .pd_last(pd_last),
    .pd_eof(pd_eof)
  );

  // hold
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      lhold <= '0;
    end else begin
      lhold <= share_hold;
    end
  end

  // return checks
  logic [3:0] outstanding [BANKS];

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        outstanding[b] <= outstanding[b]
          + 4'((req_valid[0] && req_ready[0] && req_op[0] != OP_WR && req_bank[0] == 3'(b)) ? 1 : 0)
          + 4'((req_valid[1] && req_ready[1] && req_op[1] != OP_WR && req_bank[1] == 3'(b)) ? 1 : 0)
          - 4'((in_valid[b / 2] && in_xbar[b / 2] && in_bank[b / 2] == 1'(b % 2)) ? 1 : 0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (local_rst_n && checks_on) begin
      for (int s = 0; s < QUARTERS; s++) begin
        assert (!(in_valid[s] && in_xbar[s] && outstanding[{2'(s), in_bank[s]}] == 4'd0))
          else $error("return on slice %0d bank %0d matches no outstanding request", s, in_bank[s]);
        assert (!(in_valid[s] && in_xbar[s] && in_op[s] == OP_WR))
          else $error("crossbar write returned on slice %0d", s);
        assert (!(in_valid[s] && !in_xbar[s] && in_op[s] != OP_ADD))
          else $error("local return on slice %0d is not an add", s);
        assert ($countones(crossbar_return[s]) <= 1)
          else $error("two crossbar returns of quarter %0d in one cycle", s);
      end
    end
  end

  always @(posedge clk) if (local_rst_n === 1'b0) checks_on <= 1'b1;

endmodule
