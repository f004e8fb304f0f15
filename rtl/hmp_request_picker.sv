module hmp_request_picker
  import hmp_pkg::*;
#(
  parameter int BLOCKS = 4,
  localparam int BLOCK_W = $clog2(BLOCKS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_test,

  input  logic [31:0]         fine_ready,
  input  logic [31:0]         fine_allowed,
  input  logic [2:0]          fine_bank [32],
  input  logic [31:0]         fine_add,
  input  logic [3:0]          fine_region [32],
  input  logic [5:0]          fine_row [32],
  input  logic [31:0]         fine_parity,
  input  logic [31:0]         fine_last,
  input  logic [WORD_W-1:0]   fine_data [32],
  output logic [31:0]         fine_sent,

  input  logic [63:0]         coarse_ready,
  input  logic [63:0]         coarse_allowed,
  input  logic [2:0]          coarse_bank [64],
  input  logic [63:0]         coarse_add,
  input  logic [2:0]          coarse_region [64],
  input  logic [4:0]          coarse_row [64],
  input  logic [63:0]         coarse_parity,
  input  logic [63:0]         coarse_last,
  input  logic [WORD_W-1:0]   coarse_data [64],
  output logic [63:0]         coarse_sent,

  input  logic [7:0]          read_pending [4][BLOCKS],
  input  logic [ADDR_W-1:0]   read_addr [4][BLOCKS],
  input  logic [2:0]          read_base [4][BLOCKS],
  input  logic [7:0]          oldest_pending [4],
  input  logic [BLOCK_W-1:0]  oldest_block [4],
  output logic [3:0]          read_issued,
  output logic [BLOCK_W-1:0]  read_block [4],
  output logic [7:0]          read_bank [4],

  output logic [1:0]          req_valid,
  input  logic [1:0]          req_ready,
  output logic [2:0]          req_bank [2],
  output logic [1:0]          req_op [2],
  output logic [ADDR_W-1:0]   req_addr [2],
  output logic [TAG_W-1:0]    req_tag [2],
  output logic [WORD_W-1:0]   req_data [2]
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_FINE = 2'd1;
  localparam logic [1:0] KIND_COARSE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] entry;
    logic [7:0]  bank;
  } pick_t;

  // Quarter q owns port q mod 2 in the cycles whose phase is q/2. A choice is
  // registered, and its request is built from the entry in the next cycle. A
  // bank is busy for three cycles after its choice, while its choice or request
  // waits for the port, and in the cycle after its request is taken. The last
  // two only matter under back-pressure, because otherwise sent_2 and sent_3
  // already cover them.
  logic       phase;
  logic [7:0] sent_1;
  logic [7:0] sent_2;
  logic [7:0] sent_3;
  logic [7:0] held;
  logic [7:0] waiting;
  logic [7:0] accepted;
  logic [7:0] bank_free;
  logic [1:0] port_open;
  logic [1:0] can_choose;
  logic [1:0] advance;
  logic [1:0] clash;
  logic [1:0] repeated;
  logic [1:0] choice_valid;
  logic [7:0] choice_onehot [2];
  logic [3:0] choice_slice [2];

  assign port_open = ~req_valid | req_ready;
  assign can_choose = ~choice_valid | advance;
  assign held = (choice_valid[0] ? choice_onehot[0] : 8'd0) | (choice_valid[1] ? choice_onehot[1] : 8'd0);
  assign waiting = (req_valid[0] ? 8'(1 << req_bank[0]) : 8'd0) | (req_valid[1] ? 8'(1 << req_bank[1]) : 8'd0);
  assign bank_free = ~(sent_1 | sent_2 | sent_3 | held | waiting | accepted);

  // A choice stays in its register while the other port's next request is in
  // the same slice, so that the two can never be taken in one cycle. Port 0
  // moves first. A choice also stays while the request of its own quarter is
  // being taken, because the two returns could then reach the quarter in one
  // cycle. Without back-pressure neither case arises.
  for (genvar p = 0; p < 2; p++) begin : g_slice
    for (genvar s = 0; s < 4; s++) begin : g_pair
      assign choice_slice[p][s] = |choice_onehot[p][2*s +: 2];
    end
  end

  assign clash[0] = req_valid[1] & ~req_ready[1] & choice_slice[0][req_bank[1][2:1]];
  assign clash[1] = (req_valid[0] & ~req_ready[0] & choice_slice[1][req_bank[0][2:1]])
                  | (choice_valid[0] & port_open[0] & (choice_slice[0] == choice_slice[1]));
  assign advance = choice_valid & port_open & ~clash & ~repeated;

  // candidates of the quarter in the next slot, registered
  // The quarter that owns the next slot sends nothing in this cycle, so its
  // entries can be looked at one cycle early. An entry that becomes ready in
  // this cycle waits one slot more.
  logic [7:0][7:0]  fine_onehot [2];
  logic [15:0][7:0] coarse_onehot [2];
  logic [7:0]       read_hit [2];
  logic [7:0]       read_oldest [2];

  for (genvar p = 0; p < 2; p++) begin : g_candidates
    logic [7:0][7:0]  fine_next;
    logic [15:0][7:0] coarse_next;
    logic [7:0]       read_next;

    for (genvar k = 0; k < 8; k++) begin : g_fine
      localparam int EVEN = 8 * p + k;
      localparam int ODD = 8 * (p + 2) + k;

      logic       wants;
      logic [2:0] target;

      assign wants = !phase ? fine_ready[ODD] & fine_allowed[ODD] : fine_ready[EVEN] & fine_allowed[EVEN];
      assign target = !phase ? fine_bank[ODD] : fine_bank[EVEN];
      assign fine_next[k] = wants ? 8'(1 << target) : 8'd0;
    end

    for (genvar k = 0; k < 16; k++) begin : g_coarse
      localparam int EVEN = 16 * p + k;
      localparam int ODD = 16 * (p + 2) + k;

      logic       wants;
      logic [2:0] target;

      assign wants = !phase ? coarse_ready[ODD] & coarse_allowed[ODD] : coarse_ready[EVEN] & coarse_allowed[EVEN];
      assign target = !phase ? coarse_bank[ODD] : coarse_bank[EVEN];
      assign coarse_next[k] = wants ? 8'(1 << target) : 8'd0;
    end

    always_comb begin
      read_next = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        read_next = read_next | (!phase ? read_pending[p + 2][b] : read_pending[p][b]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fine_onehot[p] <= '0;
        coarse_onehot[p] <= '0;
        read_hit[p] <= '0;
        read_oldest[p] <= '0;
      end else begin
        fine_onehot[p] <= fine_next;
        coarse_onehot[p] <= coarse_next;
        read_hit[p] <= read_next;
        read_oldest[p] <= !phase ? oldest_pending[p + 2] : oldest_pending[p];
      end
    end
  end

  // 4x4 sums first, then 8x8 sums, then read-back, oldest block first
  function automatic pick_t pick(input logic [7:0][7:0] fine, input logic [15:0][7:0] coarse,
                                 input logic [7:0] reads, input logic [7:0] oldest, input logic [7:0] usable);
    logic [7:0]  fine_ok;
    logic [15:0] coarse_ok;
    logic [7:0]  read_ok;
    logic [7:0]  fine_first;
    logic [15:0] coarse_first;
    logic [7:0]  read_first;
    pick_t       result;

    for (int k = 0; k < 8; k++) begin
      fine_ok[k] = |(fine[k] & usable);
    end
    for (int k = 0; k < 16; k++) begin
      coarse_ok[k] = |(coarse[k] & usable);
    end
    read_ok = ((oldest & usable) != '0) ? oldest & usable : reads & usable;
    fine_first = fine_ok & (~fine_ok + 8'd1);
    coarse_first = coarse_ok & (~coarse_ok + 16'd1);
    read_first = read_ok & (~read_ok + 8'd1);

    result = '0;
    if (fine_ok != '0) begin
      result.kind = KIND_FINE;
      result.entry = 16'(fine_first);
      for (int k = 0; k < 8; k++) begin
        result.bank = result.bank | (fine_first[k] ? fine[k] : 8'd0);
      end
    end else if (coarse_ok != '0) begin
      result.kind = KIND_COARSE;
      result.entry = coarse_first;
      for (int k = 0; k < 16; k++) begin
        result.bank = result.bank | (coarse_first[k] ? coarse[k] : 8'd0);
      end
    end else if (read_ok != '0) begin
      result.kind = KIND_READ;
      result.entry = 16'(read_first);
      result.bank = read_first;
    end
    return result;
  endfunction

  // Both ports choose at once. Port 1 keeps off the slice of port 0, so it
  // also chooses with each slice taken away, and port 0's slice selects.
  pick_t      first_pick;
  pick_t      second_any;
  pick_t      second_without [4];
  pick_t      chosen [2];
  logic [3:0] first_slice;

  assign first_pick = pick(fine_onehot[0], coarse_onehot[0], read_hit[0], read_oldest[0], bank_free);
  assign second_any = pick(fine_onehot[1], coarse_onehot[1], read_hit[1], read_oldest[1], bank_free);

  for (genvar s = 0; s < 4; s++) begin : g_without
    assign second_without[s] = pick(fine_onehot[1], coarse_onehot[1], read_hit[1], read_oldest[1],
                                    bank_free & ~(8'b11 << (2 * s)));
    assign first_slice[s] = can_choose[0] & (|first_pick.bank[2*s +: 2]);
  end

  always_comb begin
    chosen[0] = can_choose[0] ? first_pick : '0;
    chosen[1] = second_any;
    for (int s = 0; s < 4; s++) begin
      if (first_slice[s]) begin
        chosen[1] = second_without[s];
      end
    end
    if (!can_choose[1]) begin
      chosen[1] = '0;
    end
  end

  // An entry is marked sent only when its request is built, because the merge
  // unit may write a sent entry again while its choice still waits for the
  // port. Its bank stays busy until then, so it is not chosen twice.
  logic [15:0] fine_taken [2];
  logic [31:0] coarse_taken [2];

  always_comb begin
    fine_sent = '0;
    coarse_sent = '0;
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        fine_sent[8 * (p + 2 * h) +: 8] = fine_taken[p][8 * h +: 8];
        coarse_sent[16 * (p + 2 * h) +: 16] = coarse_taken[p][16 * h +: 16];
      end
    end
  end

  // read-back issue

  for (genvar q = 0; q < 4; q++) begin : g_issue
    localparam int P = q % 2;
    localparam int PHASE = q / 2;

    always_comb begin
      read_block[q] = '0;
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        if ((read_pending[q][b] & chosen[P].entry[7:0]) != '0) begin
          read_block[q] = BLOCK_W'(b);
        end
      end
      if ((oldest_pending[q] & chosen[P].entry[7:0]) != '0) begin
        read_block[q] = oldest_block[q];
      end
    end

    assign read_issued[q] = (phase == 1'(PHASE)) & (chosen[P].kind == KIND_READ);
    assign read_bank[q] = chosen[P].entry[7:0];
  end

  // bank mirror
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      sent_1 <= '0;
      sent_2 <= '0;
      sent_3 <= '0;
      accepted <= '0;
    end else begin
      phase <= !phase;
      sent_1 <= chosen[0].bank | chosen[1].bank;
      sent_2 <= sent_1;
      sent_3 <= sent_2;
      accepted <= (req_valid[0] & req_ready[0] ? 8'(1 << req_bank[0]) : 8'd0)
                | (req_valid[1] & req_ready[1] ? 8'(1 << req_bank[1]) : 8'd0);
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    // choice register
    logic [1:0]         kind;
    logic [1:0]         quarter;
    logic [2:0]         bank;
    logic [BLOCK_W-1:0] block;
    logic [15:0]        fine_select;
    logic [31:0]        coarse_select;
    logic               load;

    always_comb begin
      bank = '0;
      for (int b = 0; b < 8; b++) begin
        if (choice_onehot[p][b]) begin
          bank = bank | 3'(b);
        end
      end
    end

    assign load = chosen[p].kind != KIND_NONE;
    assign fine_taken[p] = advance[p] ? fine_select : '0;
    assign coarse_taken[p] = advance[p] ? coarse_select : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        choice_valid[p] <= 1'b0;
      end else if (can_choose[p]) begin
        choice_valid[p] <= load;
      end
    end

    always_ff @(posedge clk) begin
      if (can_choose[p] && load) begin
        kind <= chosen[p].kind;
        quarter <= {phase, 1'(p)};
        choice_onehot[p] <= chosen[p].bank;
        block <= phase ? read_block[p + 2] : read_block[p];
        fine_select <= (chosen[p].kind == KIND_FINE) ? (phase ? {chosen[p].entry[7:0], 8'd0} : {8'd0, chosen[p].entry[7:0]}) : '0;
        coarse_select <= (chosen[p].kind == KIND_COARSE) ? (phase ? {chosen[p].entry, 16'd0} : {16'd0, chosen[p].entry}) : '0;
      end
    end

    // request from the chosen entry
    logic [3:0]         region;
    logic [5:0]         row;
    logic               add;
    logic               parity;
    logic               last;
    logic [WORD_W-1:0]  data;
    logic [ADDR_W-1:0]  read_address;
    logic [2:0]         read_word;
    logic               data_clk;
    logic [WORD_W-1:0]  stored;

    always_comb begin
      region = '0;
      row = '0;
      add = 1'b0;
      parity = 1'b0;
      last = 1'b0;
      data = '0;
      for (int h = 0; h < 2; h++) begin
        for (int k = 0; k < 8; k++) begin
          if (fine_select[8 * h + k]) begin
            region = region | fine_region[8 * (p + 2 * h) + k];
            row = row | fine_row[8 * (p + 2 * h) + k];
            add = add | fine_add[8 * (p + 2 * h) + k];
            parity = parity | fine_parity[8 * (p + 2 * h) + k];
            last = last | fine_last[8 * (p + 2 * h) + k];
            data = data | fine_data[8 * (p + 2 * h) + k];
          end
        end
        for (int k = 0; k < 16; k++) begin
          if (coarse_select[16 * h + k]) begin
            region = region | {1'b0, coarse_region[16 * (p + 2 * h) + k]};
            row = row | {1'b0, coarse_row[16 * (p + 2 * h) + k]};
            add = add | coarse_add[16 * (p + 2 * h) + k];
            parity = parity | coarse_parity[16 * (p + 2 * h) + k];
            last = last | coarse_last[16 * (p + 2 * h) + k];
            data = data | coarse_data[16 * (p + 2 * h) + k];
          end
        end
      end
    end

    always_comb begin
      read_address = '0;
      read_word = '0;
      for (int h = 0; h < 2; h++) begin
        for (int b = 0; b < BLOCKS; b++) begin
          if (quarter[1] == 1'(h) && block == BLOCK_W'(b)) begin
            read_address = read_address | read_addr[p + 2 * h][b];
            read_word = read_word | (bank - read_base[p + 2 * h][b]);
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid[p] <= 1'b0;
      end else if (port_open[p]) begin
        req_valid[p] <= advance[p];
      end
    end

    logic req_phase;

    assign repeated[p] = req_valid[p] & req_ready[p] & (req_phase == quarter[1]);

    always_ff @(posedge clk) begin
      if (advance[p]) begin
        req_bank[p] <= bank;
        req_phase <= quarter[1];
        if (kind == KIND_READ) begin
          req_op[p] <= OP_RD;
          req_addr[p] <= read_address;
          req_tag[p] <= TAG_W'({block, read_word});
        end else begin
          req_op[p] <= add ? OP_ADD : OP_WR;
          req_addr[p] <= (kind == KIND_COARSE) ? BASE_8X8 + {3'd0, quarter, region[2:0]} : BASE_4X4 + {2'd0, quarter, region};
          req_tag[p] <= {parity, last, 1'b0, row};
        end
      end
    end

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable((advance[p] & kind != KIND_READ) | ~rst_n),
      .test_mode(gate_test),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      stored <= data;
    end

    assign req_data[p] = stored;
  end

  // request checks
  logic [2:0] since_send [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        since_send[b] <= 3'd7;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if ((req_valid[0] && req_ready[0] && req_bank[0] == 3'(b)) || (req_valid[1] && req_ready[1] && req_bank[1] == 3'(b))) begin
          since_send[b] <= 3'd1;
        end else if (since_send[b] != 3'd7) begin
          since_send[b] <= since_send[b] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int p = 0; p < 2; p++) begin
        assert (!(req_valid[p] && req_ready[p] && since_send[req_bank[p]] < 3'd4))
          else $error("two requests to bank %0d within four cycles", req_bank[p]);
      end
      assert (!(req_valid[0] && req_ready[0] && req_valid[1] && req_ready[1] && req_bank[0][2:1] == req_bank[1][2:1]))
        else $error("two requests to slice %0d in one cycle", req_bank[0][2:1]);
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
