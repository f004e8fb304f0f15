module hmp_coarse_merge
  import hmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_test,

  input  logic [3:0]        in_valid,
  input  logic [1:0]        in_quarter [4],
  input  logic [3:0]        in_region [4],
  input  logic [2:0]        in_word [4],
  input  logic [5:0]        in_row [4],
  input  logic [3:0]        in_parity,
  input  logic [3:0]        in_last,
  input  logic [WORD_W-1:0] quarter_data [4],

  input  logic [63:0]       sent,

  output logic [63:0]       ready,
  output logic [63:0]       half,
  output logic [2:0]        region [64],
  output logic [63:0]       odd,
  output logic [2:0]        bank [64],
  output logic [63:0]       add,
  output logic [4:0]        row [64],
  output logic [63:0]       parity,
  output logic [63:0]       last,
  output logic [WORD_W-1:0] data [64]
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  // Entry 16q + 8s + k pairs word k of 8x8 regions l with l mod 2 = s in
  // quarter q. The two sets let the adds of region pair l+1 arrive while the
  // sums of pair l still wait to be sent.
  logic [63:0] write;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [3:0]        hit;
    logic [7:0]        word_hit;
    logic [3:0]        arriving_region;
    logic [5:0]        arriving_row;
    logic              arriving_parity;
    logic              arriving_last;
    logic [WORD_W-1:0] stored;
    logic [WORD_W-1:0] sum;

    always_comb begin
      hit = '0;
      word_hit = '0;
      arriving_region = '0;
      arriving_row = '0;
      arriving_parity = 1'b0;
      arriving_last = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (in_valid[s] && in_quarter[s] == 2'(q)) begin
          hit[s] = 1'b1;
          word_hit[in_word[s]] = 1'b1;
          arriving_region = arriving_region | in_region[s];
          arriving_row = arriving_row | in_row[s];
          arriving_parity = arriving_parity | in_parity[s];
          arriving_last = arriving_last | in_last[s];
        end
      end
    end

    logic set;

    assign set = arriving_region[1];

    always_comb begin
      stored = '0;
      for (int k = 0; k < 8; k++) begin
        if (word_hit[k] && half[16*q + 8*set + k]) begin
          stored = stored | data[16*q + 8*set + k];
        end
      end
    end

    hmp_sat_add #(.BINS(WORD_BINS)) u_sum (
      .a(quarter_data[q]),
      .b(stored),
      .sum(sum)
    );

    for (genvar e = 0; e < 16; e++) begin : g_entry
      localparam int E = 16 * q + e;
      localparam int K = e % 8;

      logic              entry_clk;
      logic [WORD_W-1:0] value;

      assign write[E] = word_hit[K] & (set == 1'(e / 8));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          half[E] <= 1'b0;
          ready[E] <= 1'b0;
        end else if (write[E]) begin
          half[E] <= !half[E];
          ready[E] <= half[E];
        end else if (sent[E]) begin
          ready[E] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write[E]) begin
          region[E] <= arriving_region[3:1];
          odd[E] <= arriving_region[0];
          bank[E] <= arriving_region[3:1] + 3'(K) + 3'(2 * q);
          add[E] <= arriving_row[0];
          row[E] <= arriving_row[5:1];
          parity[E] <= arriving_parity;
          last[E] <= arriving_last;
        end
      end

      hmp_clock_gate u_gate (
        .clk(clk),
        .enable(write[E] | ~rst_n),
        .test_mode(gate_test),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= sum;
      end

      assign data[E] = value;
    end

    // pairing checks
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        assert ($countones(hit) <= 1)
          else $error("8x8 pairing: two 4x4 returns of quarter %0d in one cycle", q);
        for (int e = 0; e < 16; e++) begin
          assert (!(write[16*q + e] && ready[16*q + e]))
            else $error("8x8 pairing: entry %0d of quarter %0d still waits to be sent", e, q);
          assert (!(write[16*q + e] && half[16*q + e] && (region[16*q + e] != arriving_region[3:1] || odd[16*q + e] == arriving_region[0])))
            else $error("8x8 pairing: entry %0d of quarter %0d holds another region", e, q);
        end
      end
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
