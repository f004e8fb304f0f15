module hmp_level_sequencer
  import hmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [3:0]          fine_valid,
  input  logic [1:0]          fine_quarter [4],
  input  logic [3:0]          fine_region [4],
  input  logic [2:0]          fine_word [4],
  input  logic [5:0]          fine_row [4],
  input  logic [3:0]          fine_parity,
  input  logic [3:0]          fine_last,

  input  logic [3:0]          coarse_valid,
  input  logic [1:0]          coarse_quarter [4],
  input  logic [2:0]          coarse_region [4],
  input  logic [2:0]          coarse_word [4],

  input  logic [3:0]          done_valid,
  input  logic [15:0]         done_meta [4],

  input  logic                out_parity,

  output logic [3:0]          alloc_request,
  output logic [15:0]         alloc_meta [4],
  output logic [ADDR_W-1:0]   alloc_addr [4],
  output logic [2:0]          alloc_base [4],
  input  logic [3:0]          alloc_grant,

  output logic [63:0]         flag4,
  output logic [31:0]         flag8
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  // finished words per quarter and region
  logic [7:0] finished4 [4][16];
  logic [7:0] finished8 [4][8];
  logic [63:0] finish4;
  logic [31:0] finish8;

  // band record per quarter and band parity: row, frame parity, last
  logic [7:0] band [4][2];

  for (genvar q = 0; q < 4; q++) begin : g_finish
    logic       arrived;
    logic [7:0] record;

    always_comb begin
      arrived = 1'b0;
      record = '0;
      for (int s = 0; s < 4; s++) begin
        if (fine_valid[s] && fine_quarter[s] == 2'(q)) begin
          arrived = 1'b1;
          record = record | {fine_row[s], fine_parity[s], fine_last[s]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        band[q][0] <= '0;
        band[q][1] <= '0;
      end else if (arrived) begin
        band[q][record[2]] <= record;
      end
    end

    // Each region has its own word mask. A region can start to return while
    // the region two places before it still waits for a word, because the
    // request picker may leave one bank unserved for a long time.
    for (genvar i = 0; i < 16; i++) begin : g_region4
      logic [7:0] arrive;
      logic [7:0] next;

      always_comb begin
        arrive = '0;
        for (int s = 0; s < 4; s++) begin
          if (fine_valid[s] && fine_quarter[s] == 2'(q) && fine_region[s] == 4'(i)) begin
            arrive[fine_word[s]] = 1'b1;
          end
        end
      end

      assign next = finished4[q][i] | arrive;
      assign finish4[16*q + i] = (next == 8'hff) & (arrive != 8'd0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          finished4[q][i] <= '0;
        end else begin
          finished4[q][i] <= (next == 8'hff) ? 8'd0 : next;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n && checks_on) begin
          assert ((finished4[q][i] & arrive) == 8'd0)
            else $error("4x4 word of quarter %0d region %0d returned twice", q, i);
        end
      end
    end

    for (genvar l = 0; l < 8; l++) begin : g_region8
      logic [7:0] arrive;
      logic [7:0] next;

      always_comb begin
        arrive = '0;
        for (int s = 0; s < 4; s++) begin
          if (coarse_valid[s] && coarse_quarter[s] == 2'(q) && coarse_region[s] == 3'(l)) begin
            arrive[coarse_word[s]] = 1'b1;
          end
        end
      end

      assign next = finished8[q][l] | arrive;
      assign finish8[8*q + l] = (next == 8'hff) & (arrive != 8'd0);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          finished8[q][l] <= '0;
        end else begin
          finished8[q][l] <= (next == 8'hff) ? 8'd0 : next;
        end
      end

      always_ff @(posedge clk) begin
        if (rst_n && checks_on) begin
          assert ((finished8[q][l] & arrive) == 8'd0)
            else $error("8x8 word of quarter %0d region %0d returned twice", q, l);
        end
      end
    end
  end

  // slot flags
  logic [63:0] clear4;
  logic [31:0] clear8;

  always_comb begin
    clear4 = '0;
    clear8 = '0;
    for (int q = 0; q < 4; q++) begin
      if (done_valid[q]) begin
        if (done_meta[q][15:14] == LEVEL_8X8) begin
          clear8[{2'(q), done_meta[q][11:9]}] = 1'b1;
        end else begin
          clear4[{2'(q), done_meta[q][12:9]}] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag4 <= '0;
      flag8 <= '0;
    end else begin
      flag4 <= (flag4 | finish4) & ~clear4;
      flag8 <= (flag8 | finish8) & ~clear8;
    end
  end

  // read-back order per quarter
  logic [3:0] pointer [4];
  logic [3:0] pointer_coarse;
  logic [3:0] pointer_band;

  for (genvar q = 0; q < 4; q++) begin : g_pointer
    logic [7:0] record;
    logic       target_flag;
    logic [2:0] region8;

    assign record = band[q][pointer_band[q]];
    assign region8 = pointer[q][3:1];
    assign target_flag = pointer_coarse[q] ? flag8[{2'(q), region8}] : flag4[{2'(q), pointer[q]}];
    assign alloc_request[q] = target_flag & (record[1] == out_parity);
    assign alloc_meta[q] = pointer_coarse[q]
      ? {LEVEL_8X8, 2'd0, region8, 2'd0, record[7:3], record[1:0]}
      : {LEVEL_4X4, 1'b0, pointer[q], 1'b0, record[7:2], record[1:0]};
    assign alloc_addr[q] = pointer_coarse[q] ? BASE_8X8 + {3'd0, 2'(q), region8}
                                             : BASE_4X4 + {2'd0, 2'(q), pointer[q]};
    assign alloc_base[q] = (pointer_coarse[q] ? region8 : pointer[q][2:0]) + 3'(2 * q);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer[q] <= '0;
        pointer_coarse[q] <= 1'b0;
        pointer_band[q] <= 1'b0;
      end else if (alloc_grant[q]) begin
        if (!pointer_coarse[q] && pointer[q][0] && pointer_band[q]) begin
          pointer_coarse[q] <= 1'b1;
        end else begin
          pointer_coarse[q] <= 1'b0;
          pointer[q] <= pointer[q] + 4'd1;
          if (pointer[q] == 4'd15) begin
            pointer_band[q] <= !pointer_band[q];
          end
        end
      end
    end
  end

  // sequencer checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert ((finish4 & flag4) == 64'd0)
        else $error("4x4 slot finished again before read-back");
      assert ((finish8 & flag8) == 32'd0)
        else $error("8x8 slot finished again before read-back");
      assert ((clear4 & ~flag4) == 64'd0 && (clear8 & ~flag8) == 32'd0)
        else $error("read-back of a slot that is not finished");
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
