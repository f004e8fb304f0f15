module hmp_fine_merge
  import hmp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_test,

  input  logic              capture,
  input  logic [15:0]       capture_slot,
  input  logic [4:0]        capture_pair,
  input  logic [6:0]        capture_row,
  input  logic              capture_parity,
  input  logic              capture_last,
  input  logic [OUT_W-1:0]  capture_data,

  input  logic [31:0]       sent,

  output logic [31:0]       ready,
  output logic [31:0]       written,
  output logic [3:0]        region [32],
  output logic [2:0]        bank [32],
  output logic [31:0]       add,
  output logic [5:0]        row [32],
  output logic [31:0]       parity,
  output logic [31:0]       last,
  output logic [WORD_W-1:0] data [32],
  output logic [3:0]        free [4]
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  // Entry e is word e%8 of quarter e/8. The even pair waits in its own word
  // while the sums of the previous region are still being sent, so that each
  // region has two pair times to leave.
  logic [31:0]       target;
  logic [31:0]       keep;
  logic [31:0]       kept;
  logic [WORD_W-1:0] half [32];

  always_comb begin
    target = '0;
    for (int e = 0; e < 32; e++) begin
      target[e] = capture & capture_slot[e / 2];
    end
  end

  assign keep = capture_pair[0] ? 32'd0 : target;
  assign written = capture_pair[0] ? target : 32'd0;

  // two adders, even words on the low half of the beat
  logic [WORD_W-1:0] partner [2];
  logic [WORD_W-1:0] sum [2];

  always_comb begin
    partner[0] = '0;
    partner[1] = '0;
    for (int e = 0; e < 32; e++) begin
      if (written[e]) begin
        partner[e % 2] = partner[e % 2] | half[e];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_adder
    hmp_sat_add #(.BINS(WORD_BINS)) u_sum (
      .a(capture_data[WORD_W*h +: WORD_W]),
      .b(partner[h]),
      .sum(sum[h])
    );
  end

  for (genvar e = 0; e < 32; e++) begin : g_entry
    logic              half_clk;
    logic              sum_clk;
    logic [WORD_W-1:0] half_value;
    logic [WORD_W-1:0] value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept[e] <= 1'b0;
        ready[e] <= 1'b0;
      end else begin
        if (keep[e]) begin
          kept[e] <= 1'b1;
        end else if (written[e]) begin
          kept[e] <= 1'b0;
        end
        if (written[e]) begin
          ready[e] <= 1'b1;
        end else if (sent[e]) begin
          ready[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (written[e]) begin
        region[e] <= capture_pair[4:1];
        bank[e] <= 3'(capture_pair[4:1]) + 3'(e % 8) + 3'(2 * (e / 8));
        add[e] <= capture_row[0];
        row[e] <= capture_row[6:1];
        parity[e] <= capture_parity;
        last[e] <= capture_last;
      end
    end

    hmp_clock_gate u_half_gate (
      .clk(clk),
      .enable(keep[e] | ~rst_n),
      .test_mode(gate_test),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_value <= capture_data[WORD_W*(e % 2) +: WORD_W];
    end

    assign half[e] = half_value;

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable(written[e] | ~rst_n),
      .test_mode(gate_test),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= sum[e % 2];
    end

    assign data[e] = value;
  end

  for (genvar q = 0; q < 4; q++) begin : g_free
    for (genvar j = 0; j < 4; j++) begin : g_beat
      assign free[q][j] = !(|ready[8*q + 2*j +: 2]);
    end
  end

  // pairing checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      for (int e = 0; e < 32; e++) begin
        assert (!(keep[e] && kept[e]))
          else $error("4x4 pairing: entry %0d still holds a pair for pair %0d", e, capture_pair);
        assert (!(written[e] && (!kept[e] || ready[e])))
          else $error("4x4 pairing: entry %0d not ready for pair %0d", e, capture_pair);
        assert (!(sent[e] && !ready[e]))
          else $error("4x4 pairing: entry %0d sent while not ready", e);
      end
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
