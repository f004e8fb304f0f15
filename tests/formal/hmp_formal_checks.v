module hmp_formal_checks (
  input       clk,
  input       rst_n,
  input       scan_en,
  input       test_mode,
  input       lane_taken,
  input [1:0] request_ready,
  input [1:0] tail_valid,
  input [1:0] tail_granted,
  input       tag_changed,
  input       tag_loaded,
  input       region7_changed,
  input       region15_changed,
  input       entry33_decides
);

  // reset from the first cycle, and every reset at least 16 cycles long
  reg [4:0] low_cycles = 5'd0;
  reg       started = 1'b0;
  reg       settled = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (low_cycles == 5'd16)
      settled <= 1'b1;
    if (rst_n)
      low_cycles <= 5'd0;
    else if (low_cycles != 5'd16)
      low_cycles <= low_cycles + 5'd1;
  end

  always @(*) begin
    if (!started || (low_cycles != 5'd0 && low_cycles != 5'd16))
      assume (!rst_n);
    assume (!scan_en && !test_mode);
  end

  always @(posedge clk) begin
`ifdef REACH
    cover (settled && lane_taken);
    cover (settled && tail_granted[0]);
    cover (settled && tail_granted[1]);
    cover (settled && tag_changed);
    cover (settled && region7_changed);
    cover (settled && region15_changed);
    cover (settled && entry33_decides);
`endif
`ifdef ENGINE
    cover (settled && region7_changed);
    cover (settled && region15_changed);
    cover (settled && entry33_decides);
`endif
`ifdef REACH_BMC
    if (settled) begin
      assert (!tail_granted[0]);
      assert (!tail_granted[1]);
      assert (!tag_changed);
      assert (!region7_changed);
      assert (!region15_changed);
      assert (!entry33_decides);
    end
`endif
`ifdef QUEUE
    if (settled) begin
      assert (tail_valid == 2'b00);
      assert (request_ready == 2'b11);
      assert (!tag_changed);
    end
`endif
`ifdef QUEUE_BAD
    if (settled)
      assert (!tag_loaded);
`endif
  end

endmodule
