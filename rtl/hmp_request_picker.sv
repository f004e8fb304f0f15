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

  input  logic [31:0]         coarse_ready,
  input  logic [31:0]         coarse_allowed,
  input  logic [2:0]          coarse_bank [32],
  input  logic [31:0]         coarse_add,
  input  logic [2:0]          coarse_region [32],
  input  logic [4:0]          coarse_row [32],
  input  logic [31:0]         coarse_parity,
  input  logic [31:0]         coarse_last,
  input  logic [WORD_W-1:0]   coarse_data [32],
  output logic [31:0]         coarse_sent,

  input  logic [7:0]          read_pending [4][BLOCKS],
  input  logic [ADDR_W-1:0]   read_addr [4][BLOCKS],
  input  logic [2:0]          read_base [4][BLOCKS],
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

  // Quarter q owns port q mod 2 in the cycles whose phase is q/2. One bank
  // mirror serves both ports: a request keeps its bank busy for three cycles.
  logic       phase;
  logic [7:0] sent_1;
  logic [7:0] sent_2;
  logic [7:0] sent_3;
  logic [7:0] bank_free;
  logic [1:0] port_open;

  assign bank_free = ~(sent_1 | sent_2 | sent_3);
  assign port_open = ~req_valid | req_ready;

  // candidates of the quarter in its slot: eight 4x4 entries, eight 8x8 entries, eight read banks
  logic [7:0] read_hit [2];
  logic [7:0] fine_onehot [2][8];
  logic [7:0] coarse_onehot [2][8];

  for (genvar p = 0; p < 2; p++) begin : g_candidates
    for (genvar k = 0; k < 8; k++) begin : g_entry
      logic [4:0] even_entry;
      logic [4:0] odd_entry;
      logic       fine_wants;
      logic       coarse_wants;
      logic [2:0] fine_target;
      logic [2:0] coarse_target;

      assign even_entry = 5'(8 * p + k);
      assign odd_entry = 5'(8 * (p + 2) + k);
      assign fine_wants = phase ? fine_ready[odd_entry] & fine_allowed[odd_entry]
                                : fine_ready[even_entry] & fine_allowed[even_entry];
      assign coarse_wants = phase ? coarse_ready[odd_entry] & coarse_allowed[odd_entry]
                                  : coarse_ready[even_entry] & coarse_allowed[even_entry];
      assign fine_target = phase ? fine_bank[odd_entry] : fine_bank[even_entry];
      assign coarse_target = phase ? coarse_bank[odd_entry] : coarse_bank[even_entry];
      assign fine_onehot[p][k] = fine_wants ? 8'(1 << fine_target) : 8'd0;
      assign coarse_onehot[p][k] = coarse_wants ? 8'(1 << coarse_target) : 8'd0;
    end

    always_comb begin
      read_hit[p] = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        read_hit[p] = read_hit[p] | (phase ? read_pending[p + 2][b] : read_pending[p][b]);
      end
    end
  end

  // port 0 first, port 1 keeps off the slice that port 0 takes
  logic [7:0] second_free;
  logic [7:0] port0_bank;
  logic [7:0] chosen_bank [2];
  logic [1:0] kind [2];
  logic [7:0] entry [2];
  logic [1:0] load;

  function automatic logic [7:0] lowest(input logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_choice
    logic [7:0] fine_ok;
    logic [7:0] coarse_ok;
    logic [7:0] read_ok;
    logic [7:0] usable;

    assign usable = (p == 0) ? bank_free : second_free;

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        fine_ok[k] = |(fine_onehot[p][k] & usable);
        coarse_ok[k] = |(coarse_onehot[p][k] & usable);
      end
      read_ok = read_hit[p] & usable;
    end

    logic [1:0] picked_kind;
    logic [7:0] picked_entry;
    logic [7:0] picked_bank;

    always_comb begin
      picked_kind = 2'd0;
      picked_entry = '0;
      picked_bank = '0;
      if (fine_ok != '0) begin
        picked_kind = 2'd1;
        picked_entry = lowest(fine_ok);
      end else if (coarse_ok != '0) begin
        picked_kind = 2'd2;
        picked_entry = lowest(coarse_ok);
      end else if (read_ok != '0) begin
        picked_kind = 2'd3;
        picked_entry = lowest(read_ok);
      end
      if (!port_open[p]) begin
        picked_kind = 2'd0;
      end
      for (int k = 0; k < 8; k++) begin
        if (picked_entry[k]) begin
          picked_bank = picked_bank | (picked_kind == 2'd1 ? fine_onehot[p][k]
                                     : picked_kind == 2'd2 ? coarse_onehot[p][k]
                                     : picked_kind == 2'd3 ? 8'(1 << k) : 8'd0);
        end
      end
    end

    assign kind[p] = picked_kind;
    assign entry[p] = picked_entry;
    assign chosen_bank[p] = picked_bank;
    assign load[p] = kind[p] != 2'd0;
  end

  assign port0_bank = g_choice[0].picked_bank;
  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign second_free[2*s +: 2] = bank_free[2*s +: 2] & ~{2{|port0_bank[2*s +: 2]}};
  end

  // sent flags
  always_comb begin
    fine_sent = '0;
    coarse_sent = '0;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        if (entry[p][k] && kind[p] == 2'd1) begin
          fine_sent[8 * (phase ? p + 2 : p) + k] = 1'b1;
        end
        if (entry[p][k] && kind[p] == 2'd2) begin
          coarse_sent[8 * (phase ? p + 2 : p) + k] = 1'b1;
        end
      end
    end
  end

  // read-back issue: the first block with the bank still to read
  for (genvar q = 0; q < 4; q++) begin : g_issue
    localparam int P = q % 2;
    localparam int PHASE = q / 2;

    always_comb begin
      read_block[q] = '0;
      for (int b = BLOCKS - 1; b >= 0; b--) begin
        if ((read_pending[q][b] & entry[P]) != '0) begin
          read_block[q] = BLOCK_W'(b);
        end
      end
    end

    assign read_issued[q] = (phase == 1'(PHASE)) & (kind[P] == 2'd3);
    assign read_bank[q] = entry[P];
  end

  // bank mirror
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      sent_1 <= '0;
      sent_2 <= '0;
      sent_3 <= '0;
    end else begin
      phase <= !phase;
      sent_1 <= chosen_bank[0] | chosen_bank[1];
      sent_2 <= sent_1;
      sent_3 <= sent_2;
    end
  end

  // request registers
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [1:0]        quarter;
    logic [2:0]        bank;
    logic [3:0]        region;
    logic [5:0]        row;
    logic              add;
    logic              parity;
    logic              last;
    logic [WORD_W-1:0] data;
    logic [ADDR_W-1:0] read_address;
    logic [2:0]        read_word;
    logic [BLOCK_W-1:0] block;
    logic              data_clk;
    logic [WORD_W-1:0] stored;

    assign quarter = {phase, 1'(p)};
    assign block = phase ? read_block[p + 2] : read_block[p];

    always_comb begin
      bank = '0;
      for (int b = 0; b < 8; b++) begin
        if (chosen_bank[p][b]) begin
          bank = bank | 3'(b);
        end
      end
    end

    always_comb begin
      region = '0;
      row = '0;
      add = 1'b0;
      parity = 1'b0;
      last = 1'b0;
      data = '0;
      for (int k = 0; k < 8; k++) begin
        for (int h = 0; h < 2; h++) begin
          if (entry[p][k] && phase == 1'(h)) begin
            if (kind[p] == 2'd1) begin
              region = region | fine_region[8 * (p + 2 * h) + k];
              row = row | fine_row[8 * (p + 2 * h) + k];
              add = add | fine_add[8 * (p + 2 * h) + k];
              parity = parity | fine_parity[8 * (p + 2 * h) + k];
              last = last | fine_last[8 * (p + 2 * h) + k];
              data = data | fine_data[8 * (p + 2 * h) + k];
            end else if (kind[p] == 2'd2) begin
              region = region | {1'b0, coarse_region[8 * (p + 2 * h) + k]};
              row = row | {1'b0, coarse_row[8 * (p + 2 * h) + k]};
              add = add | coarse_add[8 * (p + 2 * h) + k];
              parity = parity | coarse_parity[8 * (p + 2 * h) + k];
              last = last | coarse_last[8 * (p + 2 * h) + k];
              data = data | coarse_data[8 * (p + 2 * h) + k];
            end
          end
        end
      end
    end

    always_comb begin
      read_address = '0;
      read_word = '0;
      for (int b = 0; b < BLOCKS; b++) begin
        for (int h = 0; h < 2; h++) begin
          if (block == BLOCK_W'(b) && phase == 1'(h)) begin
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
        req_valid[p] <= load[p];
      end
    end

    always_ff @(posedge clk) begin
      if (load[p]) begin
        req_bank[p] <= bank;
        if (kind[p] == 2'd3) begin
          req_op[p] <= OP_RD;
          req_addr[p] <= read_address;
          req_tag[p] <= TAG_W'({block, read_word});
        end else begin
          req_op[p] <= add ? OP_ADD : OP_WR;
          req_addr[p] <= (kind[p] == 2'd2) ? BASE_8X8 + {3'd0, quarter, region[2:0]} : BASE_4X4 + {2'd0, quarter, region};
          req_tag[p] <= {parity, last, 1'b0, row};
        end
      end
    end

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable((load[p] & kind[p] != 2'd3) | ~rst_n),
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
    if (rst_n) begin
      for (int p = 0; p < 2; p++) begin
        assert (!(req_valid[p] && req_ready[p] && since_send[req_bank[p]] < 3'd4))
          else $error("two requests to bank %0d within four cycles", req_bank[p]);
      end
      assert (!(req_valid[0] && req_ready[0] && req_valid[1] && req_ready[1] && req_bank[0][2:1] == req_bank[1][2:1]))
        else $error("two requests to slice %0d in one cycle", req_bank[0][2:1]);
    end
  end

endmodule
