module hmp_bank
  import hmp_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_test,
  input  logic              phase,
  input  logic              hold,

  input  logic              sreq_valid,
  input  logic [1:0]        sreq_op,
  input  logic [ADDR_W-1:0] sreq_addr,
  input  logic [TAG_W-1:0]  sreq_tag,
  input  logic [WORD_W-1:0] sreq_data,

  input  logic              push_valid,
  input  logic [1:0]        push_op,
  input  logic [ADDR_W-1:0] push_addr,
  input  logic [TAG_W-1:0]  push_tag,
  input  logic [WORD_W-1:0] push_data,
  output logic              local_taken,

  output logic              ret_valid,
  output logic              ret_xbar,
  output logic [1:0]        ret_op,
  output logic [ADDR_W-1:0] ret_addr,
  output logic [TAG_W-1:0]  ret_tag,
  output logic [WORD_W-1:0] ret_data
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam int HALF_W = WORD_W / 2;
  localparam int ENTRY_W = 2 + ADDR_W + TAG_W + WORD_W;

  logic read_slot;

  assign read_slot = (phase == BANK);

  // crossbar inlet
  logic              inlet_valid;
  logic [1:0]        inlet_op;
  logic [ADDR_W-1:0] inlet_addr;
  logic [TAG_W-1:0]  inlet_tag;
  logic [WORD_W-1:0] inlet_data;
  logic              inlet_taken;
  logic              inlet_clk;

  assign inlet_taken = read_slot & inlet_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inlet_valid <= 1'b0;
    end else begin
      inlet_valid <= sreq_valid | (inlet_valid & ~inlet_taken);
    end
  end

  hmp_clock_gate u_inlet_gate (
    .clk(clk),
    .enable(sreq_valid | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(inlet_clk)
  );

  always_ff @(posedge inlet_clk) begin
    inlet_op <= sreq_op;
    inlet_addr <= sreq_addr;
    inlet_tag <= sreq_tag;
    inlet_data <= sreq_data;
  end

  // local queue
  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic [1:0]         head_op;
  logic [ADDR_W-1:0]  head_addr;
  logic [TAG_W-1:0]   head_tag;
  logic [WORD_W-1:0]  head_data;

  hmp_local_queue #(
    .WIDTH(ENTRY_W),
    .DEPTH(LOCAL_QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(gate_test),
    .push(push_valid),
    .push_entry({push_op, push_addr, push_tag, push_data}),
    .pop(local_taken),
    .head_valid(head_valid),
    .head_entry(head_entry)
  );

  assign {head_op, head_addr, head_tag, head_data} = head_entry;
  assign local_taken = read_slot & ~inlet_valid & head_valid & ~hold;

  // read slot
  logic              slot_valid;
  logic [1:0]        slot_op;
  logic [ADDR_W-1:0] slot_addr;
  logic [TAG_W-1:0]  slot_tag;
  logic [WORD_W-1:0] slot_data;
  logic              slot_forward;

  assign slot_valid = inlet_taken | local_taken;
  assign slot_op = inlet_valid ? inlet_op : head_op;
  assign slot_addr = inlet_valid ? inlet_addr : head_addr;
  assign slot_tag = inlet_valid ? inlet_tag : head_tag;
  assign slot_data = inlet_valid ? inlet_data : head_data;

  // operand stage
  logic              operand_valid;
  logic              operand_xbar;
  logic [1:0]        operand_op;
  logic [ADDR_W-1:0] operand_addr;
  logic [TAG_W-1:0]  operand_tag;
  logic [WORD_W-1:0] operand_data;
  logic              operand_forward;
  logic              operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_xbar <= inlet_valid;
    operand_op <= slot_op;
    operand_addr <= slot_addr;
    operand_tag <= slot_tag;
    operand_forward <= slot_forward;
  end

  hmp_clock_gate u_operand_gate (
    .clk(clk),
    .enable(slot_valid | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_data <= slot_data;
  end

  // result stage, held through the write slot
  logic              result_valid;
  logic              result_xbar;
  logic [1:0]        result_op;
  logic [ADDR_W-1:0] result_addr;
  logic [TAG_W-1:0]  result_tag;
  logic [WORD_W-1:0] result_word;
  logic              result_clk;

  // the operation of the previous read slot writes one cycle after this read,
  // so its word replaces the read data on an address match. The match is
  // taken in the read slot to keep it off the adder path.
  assign slot_forward = result_valid & (result_op != OP_RD) & (result_addr == slot_addr);

  // storage
  logic              ram_enable;
  logic              ram_write;
  logic [ADDR_W-1:0] ram_addr;
  logic [WORD_W-1:0] read_word;

  assign ram_enable = read_slot ? (slot_valid & (slot_op != OP_WR))
                                : (result_valid & (result_op != OP_RD));
  assign ram_write = ~read_slot;
  assign ram_addr = read_slot ? slot_addr : result_addr;

  for (genvar h = 0; h < 2; h++) begin : g_ram
    hmp_sram_256x64 u_ram (
      .clk(clk),
      .enable(ram_enable),
      .write(ram_write),
      .addr(ram_addr),
      .write_data(result_word[h*HALF_W +: HALF_W]),
      .read_data(read_word[h*HALF_W +: HALF_W])
    );
  end

  // read, forward and add
  logic [WORD_W-1:0] stored;
  logic [WORD_W-1:0] sum;
  logic [WORD_W-1:0] word;

  assign stored = operand_forward ? result_word : read_word;

  hmp_sat_add #(
    .BINS(WORD_BINS)
  ) u_sum (
    .a(stored),
    .b(operand_data),
    .sum(sum)
  );

  always_comb begin
    case (operand_op)
      OP_WR: word = operand_data;
      OP_ADD: word = sum;
      default: word = stored;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (!read_slot) begin
      result_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_slot) begin
      result_xbar <= operand_xbar;
      result_op <= operand_op;
      result_addr <= operand_addr;
      result_tag <= operand_tag;
    end
  end

  hmp_clock_gate u_result_gate (
    .clk(clk),
    .enable((~read_slot & operand_valid) | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_word <= word;
  end

  // return, offered in the cycle after the result is registered
  assign ret_valid = read_slot & result_valid & (result_op != OP_WR);
  assign ret_xbar = result_xbar;
  assign ret_op = result_op;
  assign ret_addr = result_addr;
  assign ret_tag = result_tag;
  assign ret_data = result_word;

  // inlet check
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(sreq_valid && inlet_valid && !inlet_taken))
        else $error("bank %0d: crossbar request into a full inlet", BANK);
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
