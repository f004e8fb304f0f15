module hmp_sat_add #(
  parameter int BINS = 8
) (
  input  logic [BINS*16-1:0] a,
  input  logic [BINS*16-1:0] b,
  output logic [BINS*16-1:0] sum
);

  for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
    logic [16:0] wide;

    assign wide = {1'b0, a[bin*16 +: 16]} + {1'b0, b[bin*16 +: 16]};
    assign sum[bin*16 +: 16] = wide[16] ? 16'hffff : wide[15:0];
  end

endmodule
