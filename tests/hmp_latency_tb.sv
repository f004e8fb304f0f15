`timescale 1ns/1ps

module hmp_latency_tb;
  import hmp_pkg::*;

  localparam int LIMIT = 9;
  localparam int ROWS_ALONE = 4;
  localparam int ROWS_IN_STEP = 24;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0] fe_valid;
  logic [3:0] fe_ready;
  logic [WORD_W-1:0] fe_data [4];
  logic [3:0] fe_offset [4];
  logic [3:0] fe_sof;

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

  always #0.5 clk = ~clk;
  always #5.1 ring_clk = ~ring_clk;

  hmp_top dut (
    .fe0_valid(fe_valid[0]), .fe0_ready(fe_ready[0]), .fe0_data(fe_data[0]), .fe0_offset(fe_offset[0]), .fe0_sof(fe_sof[0]),
    .fe1_valid(fe_valid[1]), .fe1_ready(fe_ready[1]), .fe1_data(fe_data[1]), .fe1_offset(fe_offset[1]), .fe1_sof(fe_sof[1]),
    .fe2_valid(fe_valid[2]), .fe2_ready(fe_ready[2]), .fe2_data(fe_data[2]), .fe2_offset(fe_offset[2]), .fe2_sof(fe_sof[2]),
    .fe3_valid(fe_valid[3]), .fe3_ready(fe_ready[3]), .fe3_data(fe_data[3]), .fe3_offset(fe_offset[3]), .fe3_sof(fe_sof[3]),
    .pd_valid(pd_valid), .pd_ready(1'b1), .pd_data(pd_data), .pd_level(pd_level), .pd_x(pd_x), .pd_y(pd_y),
    .pd_last(pd_last), .pd_eof(pd_eof),
    .depth_in(288'd0), .depth_out(depth_out),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .cfg_in(1'b0), .cfg_shift(1'b0), .cfg_update(1'b0), .cfg_out(cfg_out),
    .clk(clk), .rst_n(rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'd0), .scan_out(scan_out)
  );

  // lane stimulus
  int beats [4];
  logic [3:0] streaming = 4'b0000;

  always_ff @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (fe_valid[lane] && fe_ready[lane]) begin
        beats[lane] <= beats[lane] + 1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      fe_valid[lane] = streaming[lane];
      fe_sof[lane] = (beats[lane] == 0);
      fe_offset[lane] = 4'(beats[lane] / 16 + lane);
      for (int bin = 0; bin < WORD_BINS; bin++) begin
        fe_data[lane][bin*16 +: 16] = 16'((beats[lane] * 7 + bin * 13 + lane) % 1024);
      end
    end
  end

  // request and return bookkeeping at the level engine's ports
  int delay_returns = 0;
  int cycle = 0;
  int measured [BANKS];
  int worst [BANKS];
  int errors = 0;
  int pending_cycle [BANKS][256];
  bit pending_valid [BANKS][256];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic note_request(input logic valid, input logic ready, input logic [2:0] bank, input logic [1:0] op, input logic [7:0] addr);
    if (valid && ready && op != OP_WR) begin
      pending_cycle[bank][addr] = cycle;
      pending_valid[bank][addr] = 1'b1;
    end
  endtask

  task automatic note_return(input int slice, input logic valid, input logic xbar, input logic bank, input logic [7:0] addr);
    int full_bank;
    int latency;

    if (valid && xbar) begin
      full_bank = 2 * slice + int'(bank);
      if (!pending_valid[full_bank][addr]) begin
        $display("LATENCY ERROR: return from bank %0d word %0d with no request", full_bank, addr);
        errors++;
      end else begin
        // one more cycle into the level engine's return-in register
        latency = cycle - pending_cycle[full_bank][addr] + 1 + delay_returns;
        pending_valid[full_bank][addr] = 1'b0;
        measured[full_bank]++;
        if (latency > worst[full_bank]) worst[full_bank] = latency;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      note_return(0, dut.u_level.lret0_valid, dut.u_level.lret0_xbar, dut.u_level.lret0_bank, dut.u_level.lret0_addr);
      note_return(1, dut.u_level.lret1_valid, dut.u_level.lret1_xbar, dut.u_level.lret1_bank, dut.u_level.lret1_addr);
      note_return(2, dut.u_level.lret2_valid, dut.u_level.lret2_xbar, dut.u_level.lret2_bank, dut.u_level.lret2_addr);
      note_return(3, dut.u_level.lret3_valid, dut.u_level.lret3_xbar, dut.u_level.lret3_bank, dut.u_level.lret3_addr);
      note_request(dut.u_level.lreq0_valid, dut.u_level.lreq0_ready, dut.u_level.lreq0_bank, dut.u_level.lreq0_op, dut.u_level.lreq0_addr);
      note_request(dut.u_level.lreq1_valid, dut.u_level.lreq1_ready, dut.u_level.lreq1_bank, dut.u_level.lreq1_op, dut.u_level.lreq1_addr);
    end
  end

  // bank spacing at the slices and queue high-water mark in the top
  bit measure_spacing = 1'b0;
  int last_grant [BANKS];
  int queue_high = 0;
  int occupancy;

  always @(posedge clk) begin
    if (rst_n && measure_spacing) begin
      check_grant(0, dut.u_slice0.sreq_valid, dut.u_slice0.sreq_bank);
      check_grant(1, dut.u_slice1.sreq_valid, dut.u_slice1.sreq_bank);
      check_grant(2, dut.u_slice2.sreq_valid, dut.u_slice2.sreq_bank);
      check_grant(3, dut.u_slice3.sreq_valid, dut.u_slice3.sreq_bank);
      occupancy = $countones(dut.u_request_xbar.head_valid) + $countones(dut.u_request_xbar.tail_valid);
      if (occupancy > queue_high) queue_high = occupancy;
    end
  end

  task automatic check_grant(input int slice, input logic valid, input logic bank);
    int full_bank;

    if (valid) begin
      full_bank = 2 * slice + int'(bank);
      if (cycle - last_grant[full_bank] < 4) begin
        $display("LATENCY ERROR: bank %0d got crossbar requests %0d cycles apart at cycle %0d", full_bank, cycle - last_grant[full_bank], cycle);
        errors++;
      end
      last_grant[full_bank] = cycle;
    end
  endtask

  task automatic stream(input logic [3:0] lanes, input int rows);
    int start [4];

    for (int lane = 0; lane < 4; lane++) start[lane] = beats[lane];
    @(negedge clk);
    streaming = lanes;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) wait (beats[lane] >= start[lane] + rows * 512);
    end
    @(negedge clk);
    streaming = 4'b0000;
    repeat (400) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("delay_returns=%d", delay_returns));
    for (int bank = 0; bank < BANKS; bank++) begin
      measured[bank] = 0;
      worst[bank] = 0;
      last_grant[bank] = -100;
    end
    for (int lane = 0; lane < 4; lane++) beats[lane] = 0;

    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // one lane at a time, so no request waits for another
    for (int lane = 0; lane < 4; lane++) begin
      stream(4'(1 << lane), ROWS_ALONE);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("LATENCY bank %0d max %0d over %0d returns", bank, worst[bank], measured[bank]);
      if (measured[bank] == 0) begin
        $display("LATENCY ERROR: bank %0d was never measured", bank);
        errors++;
      end else if (worst[bank] > LIMIT) begin
        $display("LATENCY ERROR: bank %0d took %0d cycles, limit %0d", bank, worst[bank], LIMIT);
        errors++;
      end
    end

    // every lane in step
    measure_spacing = 1'b1;
    stream(4'b1111, ROWS_IN_STEP);
    $display("QUEUE top request queues high-water mark %0d of 4 entries", queue_high);

    if (errors == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
