module hmp_reset_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hmp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic partition_rst_n;
  logic local_rst_n;
  logic slice_local_rst_n;
  logic [QUARTERS-1:0] slice_fe_ready;
  logic [QUARTERS-1:0] fe_ready;
  logic level_pd_valid;
  logic pd_valid;
  int errors = 0;
  int edge_count;

  always #0.5 clk = ~clk;

  hmp_reset u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .partition_rst_n(partition_rst_n),
    .local_rst_n(local_rst_n),
    .slice_fe_ready(slice_fe_ready),
    .fe_ready(fe_ready),
    .level_pd_valid(level_pd_valid),
    .pd_valid(pd_valid)
  );

  // a partition: its own local stage, then ready and valid from registers
  always_ff @(posedge clk) begin
    slice_local_rst_n <= partition_rst_n;
    if (!slice_local_rst_n) begin
      slice_fe_ready <= '0;
      level_pd_valid <= 1'b0;
    end else begin
      slice_fe_ready <= '1;
      level_pd_valid <= 1'b1;
    end
  end

  // the ports stay closed while rst_n is low, unknown start included
  always @(clk or rst_n) begin
    #0.001;
    if (!rst_n && (fe_ready !== '0 || pd_valid !== 1'b0)) begin
      $error("port open while rst_n is low: ready %b, valid %b", fe_ready, pd_valid);
      errors++;
    end
  end

  // first edge with the ports open after a release before edge 0
  task automatic release_and_count(input string where);
    @(negedge clk);
    rst_n = 1'b1;
    edge_count = -1;
    do begin
      @(posedge clk);
      #0.01;
      edge_count++;
    end while (!(fe_ready === '1 && pd_valid === 1'b1));
    // the ports are sampled at the next edge
    if (edge_count + 1 != 5) begin
      $error("%s: first transfer at edge %0d, expected 5", where, edge_count + 1);
      errors++;
    end
    if (local_rst_n !== 1'b1 || partition_rst_n !== 1'b1) begin
      $error("%s: reset stages still low", where);
      errors++;
    end
  endtask

  initial begin
    #2.2;
    release_and_count("power-up");
    repeat (20) @(posedge clk);

    // assertion at random phases, shortest length
    for (int count = 0; count < 50; count++) begin
      #(0.001 * $urandom_range(0, 999));
      rst_n = 1'b0;
      #0.01;
      if (fe_ready !== '0 || pd_valid !== 1'b0) begin
        $error("ports not closed at once");
        errors++;
      end
      repeat (16) @(posedge clk);
      release_and_count($sformatf("reset %0d", count));
      repeat ($urandom_range(1, 30)) @(posedge clk);
    end

    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
