module hmp_bank_check
  import hmp_pkg::*;
#(
  parameter logic BANK = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic phase,
  input  int   cycle
);

  localparam int RET_W = 1 + 2 + ADDR_W + TAG_W + WORD_W;
  localparam int LOCAL_W = 2 + ADDR_W + TAG_W + WORD_W;
  localparam int XBAR_SPACING = 4;

  logic              hold;
  logic              sreq_valid;
  logic [1:0]        sreq_op;
  logic [ADDR_W-1:0] sreq_addr;
  logic [TAG_W-1:0]  sreq_tag;
  logic [WORD_W-1:0] sreq_data;
  logic              push_valid;
  logic [1:0]        push_op;
  logic [ADDR_W-1:0] push_addr;
  logic [TAG_W-1:0]  push_tag;
  logic [WORD_W-1:0] push_data;
  logic              local_taken;
  logic              ret_valid;
  logic              ret_xbar;
  logic [1:0]        ret_op;
  logic [ADDR_W-1:0] ret_addr;
  logic [TAG_W-1:0]  ret_tag;
  logic [WORD_W-1:0] ret_data;

  hmp_bank #(
    .BANK(BANK)
  ) u_bank (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(1'b0),
    .phase(phase),
    .hold(hold),
    .sreq_valid(sreq_valid),
    .sreq_op(sreq_op),
    .sreq_addr(sreq_addr),
    .sreq_tag(sreq_tag),
    .sreq_data(sreq_data),
    .push_valid(push_valid),
    .push_op(push_op),
    .push_addr(push_addr),
    .push_tag(push_tag),
    .push_data(push_data),
    .local_taken(local_taken),
    .ret_valid(ret_valid),
    .ret_xbar(ret_xbar),
    .ret_op(ret_op),
    .ret_addr(ret_addr),
    .ret_tag(ret_tag),
    .ret_data(ret_data)
  );

  function automatic logic [WORD_W-1:0] sat_add(logic [WORD_W-1:0] a, logic [WORD_W-1:0] b);
    logic [WORD_W-1:0] s;
    for (int i = 0; i < WORD_BINS; i++) begin
      logic [BIN_W:0] w;
      w = {1'b0, a[i*BIN_W +: BIN_W]} + {1'b0, b[i*BIN_W +: BIN_W]};
      s[i*BIN_W +: BIN_W] = w[BIN_W] ? {BIN_W{1'b1}} : w[BIN_W-1:0];
    end
    return s;
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] w;
    for (int i = 0; i < WORD_BINS; i++) begin
      w[i*BIN_W +: BIN_W] = ($urandom_range(3) == 0) ? 16'(16'hf000 + $urandom_range(16'h0fff))
                                                     : 16'($urandom_range(16'h03ff));
    end
    return w;
  endfunction

  // reference model
  logic [WORD_W-1:0]  memory [256];
  bit                 known [256];
  logic               model_inlet_valid;
  logic [LOCAL_W-1:0] model_inlet;
  logic [LOCAL_W-1:0] model_queue [$];
  logic [RET_W-1:0]   expect_ret [$];
  int                 expect_cycle [$];
  int                 last_sreq;
  int                 prefill;
  bit                 slot_last_valid;
  logic [1:0]         slot_last_op;
  logic [ADDR_W-1:0]  slot_last_addr;
  bit                 slot_last_xbar;

  int errors;
  int returns;
  int forward_count [4];
  int add_add_count;
  int read_after_write_count;
  int conflict_count;
  int hold_count;
  int saturate_count;

  task automatic apply(input bit xbar, input logic [LOCAL_W-1:0] operation);
    logic [1:0]        op;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;
    logic [WORD_W-1:0] sum;

    {op, addr, tag, data} = operation;
    if (op != OP_WR && !known[addr]) begin
      $error("bank %0d: stimulus reads unwritten word %0d", BANK, addr);
      errors++;
    end
    if (slot_last_valid && slot_last_addr == addr && slot_last_op != OP_RD) begin
      forward_count[{slot_last_xbar, xbar}]++;
      if (slot_last_op == OP_ADD && op == OP_ADD) add_add_count++;
      if (slot_last_op == OP_WR && op == OP_RD) read_after_write_count++;
    end
    case (op)
      OP_WR: begin
        memory[addr] = data;
        known[addr] = 1'b1;
      end
      OP_ADD: begin
        sum = sat_add(memory[addr], data);
        for (int i = 0; i < WORD_BINS; i++) begin
          if (sum[i*BIN_W +: BIN_W] == 16'hffff) saturate_count++;
        end
        memory[addr] = sum;
        expect_ret.push_back({xbar, op, addr, tag, sum});
        expect_cycle.push_back(cycle + 2);
      end
      default: begin
        expect_ret.push_back({xbar, op, addr, tag, memory[addr]});
        expect_cycle.push_back(cycle + 2);
      end
    endcase
    slot_last_valid = 1'b1;
    slot_last_op = op;
    slot_last_addr = addr;
    slot_last_xbar = xbar;
  endtask

  always @(posedge clk) begin
    bit read_slot;
    bit take_inlet;
    bit take_local;

    if (!rst_n) begin
      model_inlet_valid = 1'b0;
      model_queue.delete();
      expect_ret.delete();
      expect_cycle.delete();
      last_sreq = -100;
      prefill = 0;
      slot_last_valid = 1'b0;
      hold <= 1'b0;
      sreq_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      // outputs of this cycle
      if (expect_cycle.size() != 0 && expect_cycle[0] == cycle) begin
        if (!ret_valid || {ret_xbar, ret_op, ret_addr, ret_tag, ret_data} !== expect_ret[0]) begin
          $error("bank %0d cycle %0d: return %b %0d %0d %h, expected %h", BANK, cycle,
                 ret_valid, ret_op, ret_addr, ret_data, expect_ret[0]);
          errors++;
        end
        returns++;
        void'(expect_ret.pop_front());
        void'(expect_cycle.pop_front());
      end else if (ret_valid !== 1'b0) begin
        $error("bank %0d cycle %0d: return not expected", BANK, cycle);
        errors++;
      end

      // read slot
      read_slot = (phase == BANK);
      take_inlet = read_slot && model_inlet_valid;
      take_local = read_slot && !model_inlet_valid && model_queue.size() != 0 && !hold;
      if (local_taken !== take_local) begin
        $error("bank %0d cycle %0d: local slot %b, expected %b", BANK, cycle, local_taken, take_local);
        errors++;
      end
      if (read_slot && model_inlet_valid && model_queue.size() != 0 && !hold) conflict_count++;
      if (read_slot && !model_inlet_valid && model_queue.size() != 0 && hold) hold_count++;
      if (take_inlet) begin
        apply(1'b1, model_inlet);
      end else if (take_local) begin
        apply(1'b0, model_queue.pop_front());
      end else if (read_slot) begin
        slot_last_valid = 1'b0;
      end

      // inputs taken at this edge
      model_inlet_valid = sreq_valid || (model_inlet_valid && !take_inlet);
      if (sreq_valid) model_inlet = {sreq_op, sreq_addr, sreq_tag, sreq_data};
      if (push_valid) model_queue.push_back({push_op, push_addr, push_tag, push_data});

      // next stimulus
      if (model_queue.size() >= LOCAL_QUEUE_DEPTH) begin
        push_valid <= 1'b0;
      end else if (prefill < 8) begin
        push_valid <= 1'b1;
        push_op <= OP_WR;
        push_addr <= ADDR_W'(prefill);
        push_tag <= TAG_W'($urandom);
        push_data <= random_word();
        prefill++;
      end else if ($urandom_range(3) != 0) begin
        push_valid <= 1'b1;
        push_op <= ($urandom_range(2) == 0) ? OP_WR : OP_ADD;
        push_addr <= ADDR_W'($urandom_range(3) == 0 ? $urandom_range(7) : $urandom_range(1));
        push_tag <= TAG_W'($urandom);
        push_data <= random_word();
      end else begin
        push_valid <= 1'b0;
      end

      if (cycle > 60 && cycle - last_sreq >= XBAR_SPACING && $urandom_range(2) == 0) begin
        sreq_valid <= 1'b1;
        sreq_op <= 2'($urandom_range(2));
        sreq_addr <= ADDR_W'($urandom_range(3) == 0 ? $urandom_range(7) : $urandom_range(1));
        sreq_tag <= TAG_W'($urandom);
        sreq_data <= random_word();
        last_sreq = cycle;
      end else begin
        sreq_valid <= 1'b0;
      end

      if ($urandom_range(63) == 0) hold <= ~hold;
    end
  end

endmodule
