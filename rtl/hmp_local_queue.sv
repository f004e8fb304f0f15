module hmp_local_queue
  import hmp_pkg::*;
#(
  parameter int WIDTH = 2 + ADDR_W + TAG_W + WORD_W,
  parameter int DEPTH = LOCAL_QUEUE_DEPTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_test,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_entry
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  assign head_valid = (count != '0);
  assign head_entry = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push != pop) begin
        count <= push ? count + 1'b1 : count - 1'b1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable((push & (write_pointer == POINTER_W'(e))) | ~rst_n),
      .test_mode(gate_test),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_entry;
    end

    assign entry[e] = stored;
  end

  // queue checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && !pop && count == (POINTER_W + 1)'(DEPTH)))
        else $error("local queue overflow");
      assert (!(pop && count == '0))
        else $error("local queue underflow");
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
