module hmp_bank_tb;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic phase;
  int   cycle;

  always #500 clk = ~clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      cycle <= 0;
    end else begin
      phase <= ~phase;
      cycle <= cycle + 1;
    end
  end

  hmp_bank_check #(.BANK(1'b0)) u_check0 (.clk(clk), .rst_n(rst_n), .phase(phase), .cycle(cycle));
  hmp_bank_check #(.BANK(1'b1)) u_check1 (.clk(clk), .rst_n(rst_n), .phase(phase), .cycle(cycle));

  task automatic report(input int bank, input int errors, input int returns, input int forwards [4],
                        input int add_add, input int read_after_write, input int conflicts,
                        input int holds, input int saturations);
    $display("bank %0d: %0d returns checked, %0d errors", bank, returns, errors);
    $display("  forwards local>local %0d, local>xbar %0d, xbar>local %0d",
             forwards[0], forwards[1], forwards[2]);
    $display("  add after add %0d, read after write %0d, crossbar over local %0d, held slots %0d, saturated bins %0d",
             add_add, read_after_write, conflicts, holds, saturations);
    if (errors != 0 || returns == 0 || add_add == 0 || read_after_write == 0 || conflicts == 0
        || holds == 0 || saturations == 0 || forwards[0] == 0 || forwards[1] == 0
        || forwards[2] == 0) begin
      $error("bank %0d failed or a case was not reached", bank);
    end
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);
    report(0, u_check0.errors, u_check0.returns, u_check0.forward_count, u_check0.add_add_count,
           u_check0.read_after_write_count, u_check0.conflict_count, u_check0.hold_count,
           u_check0.saturate_count);
    report(1, u_check1.errors, u_check1.returns, u_check1.forward_count, u_check1.add_add_count,
           u_check1.read_after_write_count, u_check1.conflict_count, u_check1.hold_count,
           u_check1.saturate_count);
    $finish;
  end

endmodule
