`timescale 1ns/1ps

module hmp_xprop_tb;
  import hmp_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] fe_valid;
  logic [3:0] fe_ready;
  logic [WORD_W-1:0] fe_data;
  logic pd_valid;
  logic [OUT_W-1:0] pd_data;
  logic [1:0] pd_level;
  logic [6:0] pd_x;
  logic [6:0] pd_y;
  logic pd_last;
  logic pd_eof;
  logic [287:0] depth_out;
  logic cfg_out;
  logic [23:0] scan_out;
  logic [3:0] sof;
  int beats [4];
  int errors = 0;
  bit in_reset = 1'b1;
  bit checking = 1'b0;

  always #0.5 clk = ~clk;
  always #5.1 ring_clk = ~ring_clk;

  hmp_top dut (
    .fe0_valid(fe_valid[0]), .fe0_ready(fe_ready[0]), .fe0_data(fe_data), .fe0_offset(4'd3), .fe0_sof(sof[0]),
    .fe1_valid(fe_valid[1]), .fe1_ready(fe_ready[1]), .fe1_data(fe_data), .fe1_offset(4'd0), .fe1_sof(sof[1]),
    .fe2_valid(fe_valid[2]), .fe2_ready(fe_ready[2]), .fe2_data(fe_data), .fe2_offset(4'd15), .fe2_sof(sof[2]),
    .fe3_valid(fe_valid[3]), .fe3_ready(fe_ready[3]), .fe3_data(fe_data), .fe3_offset(4'd7), .fe3_sof(sof[3]),
    .pd_valid(pd_valid), .pd_ready(1'b1), .pd_data(pd_data), .pd_level(pd_level), .pd_x(pd_x), .pd_y(pd_y),
    .pd_last(pd_last), .pd_eof(pd_eof),
    .depth_in(288'd0), .depth_out(depth_out),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .cfg_in(1'b0), .cfg_shift(1'b0), .cfg_update(1'b0), .cfg_out(cfg_out),
    .clk(clk), .rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'd0), .scan_out(scan_out)
  );

  assign fe_data = {WORD_BINS{16'd5}};

  always_comb begin
    for (int lane = 0; lane < 4; lane++) sof[lane] = (beats[lane] == 0);
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fe_valid[lane] === 1'b1 && fe_ready[lane] === 1'b1) beats[lane] <= beats[lane] + 1;
    end
  end

  // ready and valid must be 0 while the core reset is asserted
  always @(posedge clk) begin
    if (in_reset && rst_n === 1'b0) begin
      if (fe_ready !== 4'b0000 || pd_valid !== 1'b0) begin
        $display("XPROP ERROR at %0t: fe_ready %b pd_valid %b during reset", $time, fe_ready, pd_valid);
        errors++;
      end
    end
    if (checking) begin
      if ($isunknown({fe_ready, pd_valid, pd_last, pd_eof, pd_level, pd_x, pd_y, cfg_out})) begin
        $display("XPROP ERROR at %0t: unknown control output fe_ready %b pd_valid %b pd_last %b pd_eof %b pd_level %b pd_x %b pd_y %b cfg_out %b",
                 $time, fe_ready, pd_valid, pd_last, pd_eof, pd_level, pd_x, pd_y, cfg_out);
        errors++;
      end
    end
  end

  initial begin
    bit skip_reset;

    skip_reset = $test$plusargs("skip_reset");
    for (int lane = 0; lane < 4; lane++) beats[lane] = 0;
    fe_valid = 4'b0000;
    rst_n = skip_reset ? 1'b1 : 1'b0;
    ring_rst_n = skip_reset ? 1'b1 : 1'b0;

    // both resets for their minimum lengths: 16 clk and 4 ring_clk cycles
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    in_reset = 1'b0;

    // valid held from release, so the first beat is taken when the port opens
    fe_valid = 4'b1111;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    repeat (1200) @(posedge clk);

    if (errors == 0) $display("XPROP PASS");
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
