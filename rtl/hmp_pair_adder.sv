module hmp_pair_adder
  import hmp_pkg::*;
#(
  parameter int INFO_W = 1 + ADDR_W + 2 + TAG_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gate_test,

  input  logic                          in_valid,
  input  logic [MERGE_LANES*BIN_W-1:0]  in_data,
  input  logic                          in_second,
  input  logic [INFO_W-1:0]             in_info,

  output logic                          word_valid,
  output logic [MERGE_LANES*BIN_W-1:0]  word_data,
  output logic [INFO_W-1:0]             word_info
);

  localparam int BEAT_W = MERGE_LANES * BIN_W;

  // aligned beat of pixel a
  logic [BEAT_W-1:0] first_data;
  logic              first_clk;

  hmp_clock_gate u_first_gate (
    .clk(clk),
    .enable((in_valid & ~in_second) | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  // pair sum on the beat of pixel b
  logic [BEAT_W-1:0] sum;
  logic              word_clk;

  hmp_sat_add #(
    .BINS(MERGE_LANES)
  ) u_sum (
    .a(first_data),
    .b(in_data),
    .sum(sum)
  );

  hmp_clock_gate u_word_gate (
    .clk(clk),
    .enable((in_valid & in_second) | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= sum;
    word_info <= in_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid & in_second;
    end
  end

endmodule
