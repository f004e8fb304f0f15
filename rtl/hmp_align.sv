module hmp_align
  import hmp_pkg::*;
#(
  parameter int INFO_W = 1 + ADDR_W + 2 + TAG_W
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          gate_test,

  input  logic                          in_valid,
  input  logic [MERGE_LANES*BIN_W-1:0]  in_data,
  input  logic [3:0]                    in_offset,
  input  logic [2:0]                    in_index,
  input  logic                          in_second,
  input  logic [INFO_W-1:0]             in_info,

  output logic                          out_valid,
  output logic [MERGE_LANES*BIN_W-1:0]  out_data,
  output logic                          out_second,
  output logic [INFO_W-1:0]             out_info
);

  localparam int LANES = MERGE_LANES;
  localparam int BEAT_W = LANES * BIN_W;
  localparam int WINDOW = 3 * LANES;
  localparam int COARSE = LANES + 3;
  localparam int COARSE_BASE = 2 * LANES - 3;

  // pixel offsets
  logic [3:0] offset_first;
  logic [3:0] offset_second;
  logic [3:0] offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_first <= '0;
      offset_second <= '0;
    end else if (in_valid && in_index == 3'd0) begin
      if (in_second) begin
        offset_second <= in_offset;
      end else begin
        offset_first <= in_offset;
      end
    end
  end

  always_comb begin
    if (in_index == 3'd0) begin
      offset = in_offset;
    end else if (in_second) begin
      offset = offset_second;
    end else begin
      offset = offset_first;
    end
  end

  // beat history
  // beats of the pair alternate, so the same pixel's beats k-1 and k-2 sit
  // one and three places back
  logic [BEAT_W-1:0] history [4];
  logic              history_clk;

  hmp_clock_gate u_history_gate (
    .clk(clk),
    .enable(in_valid | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= in_data;
    history[1] <= history[0];
    history[2] <= history[1];
    history[3] <= history[2];
  end

  // window of the last three beats of the pixel
  logic [BIN_W-1:0] window [WINDOW];
  logic             keep_previous;
  logic             keep_older;

  assign keep_previous = (in_index != 3'd0);
  assign keep_older = (in_index[2:1] != 2'd0);

  for (genvar i = 0; i < LANES; i++) begin : g_window
    assign window[i] = keep_older ? history[3][i*BIN_W +: BIN_W] : '0;
    assign window[LANES + i] = keep_previous ? history[1][i*BIN_W +: BIN_W] : '0;
    assign window[2*LANES + i] = in_data[i*BIN_W +: BIN_W];
  end

  // coarse shift by four bins
  logic [BIN_W-1:0] coarse [COARSE];
  logic [BIN_W-1:0] coarse_q [COARSE];
  logic [1:0]       fine_q;
  logic             coarse_valid;
  logic             coarse_second;
  logic [INFO_W-1:0] coarse_info;
  logic             coarse_clk;

  for (genvar m = 0; m < COARSE; m++) begin : g_coarse
    always_comb begin
      case (offset[3:2])
        2'd0: coarse[m] = window[m + COARSE_BASE];
        2'd1: coarse[m] = window[m + COARSE_BASE - 4];
        2'd2: coarse[m] = window[m + COARSE_BASE - 8];
        default: coarse[m] = window[m + COARSE_BASE - 12];
      endcase
    end
  end

  hmp_clock_gate u_coarse_gate (
    .clk(clk),
    .enable(in_valid | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_q <= coarse;
    fine_q <= offset[1:0];
    coarse_second <= in_second;
    coarse_info <= in_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= in_valid;
    end
  end

  // fine shift by one bin
  logic [BEAT_W-1:0] fine;
  logic              out_clk;

  for (genvar i = 0; i < LANES; i++) begin : g_fine
    always_comb begin
      case (fine_q)
        2'd0: fine[i*BIN_W +: BIN_W] = coarse_q[i + 3];
        2'd1: fine[i*BIN_W +: BIN_W] = coarse_q[i + 2];
        2'd2: fine[i*BIN_W +: BIN_W] = coarse_q[i + 1];
        default: fine[i*BIN_W +: BIN_W] = coarse_q[i];
      endcase
    end
  end

  hmp_clock_gate u_out_gate (
    .clk(clk),
    .enable(coarse_valid | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= fine;
    out_second <= coarse_second;
    out_info <= coarse_info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= coarse_valid;
    end
  end

endmodule
