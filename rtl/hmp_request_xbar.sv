module hmp_request_xbar
  import hmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic                             lreq0_valid,
  output logic                             lreq0_ready,
  input  logic [2:0]                       lreq0_bank,
  input  logic [1:0]                       lreq0_op,
  input  logic [ADDR_W-1:0]                lreq0_addr,
  input  logic [TAG_W-1:0]                 lreq0_tag,
  input  logic [WORD_W-1:0]                lreq0_data,

  input  logic                             lreq1_valid,
  output logic                             lreq1_ready,
  input  logic [2:0]                       lreq1_bank,
  input  logic [1:0]                       lreq1_op,
  input  logic [ADDR_W-1:0]                lreq1_addr,
  input  logic [TAG_W-1:0]                 lreq1_tag,
  input  logic [WORD_W-1:0]                lreq1_data,

  output logic [QUARTERS-1:0]              sreq_valid,
  output logic [QUARTERS-1:0]              sreq_bank,
  output logic [QUARTERS-1:0][1:0]         sreq_op,
  output logic [QUARTERS-1:0][ADDR_W-1:0]  sreq_addr,
  output logic [QUARTERS-1:0][TAG_W-1:0]   sreq_tag,
  output logic [QUARTERS-1:0][WORD_W-1:0]  sreq_data
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam int PORTS = 2;

  typedef struct packed {
    logic [2:0]        bank;
    logic [1:0]        op;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;
  } request_t;

  request_t [PORTS-1:0] incoming;
  logic [PORTS-1:0] incoming_valid;
  logic [PORTS-1:0] push;

  request_t [PORTS-1:0] head;
  request_t [PORTS-1:0] tail;
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0] tail_valid;
  logic [PORTS-1:0] not_full;
  logic [PORTS-1:0] head_valid_next;
  logic [PORTS-1:0] tail_valid_next;
  logic [PORTS-1:0] load_head;
  logic [PORTS-1:0] load_tail;
  logic [PORTS-1:0] shift;

  logic [1:0][1:0] port0_older;
  logic [1:0][1:0] port0_older_next;
  logic [PORTS-1:0][1:0] kept;

  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] eligible_next;
  logic [PORTS-1:0][2:0] head_bank_next;
  logic [PORTS-1:0] grant;
  logic same_slice;
  logic [PORTS-1:0][QUARTERS-1:0] take;

  logic [BANKS-1:0] bank_grant;
  logic [BANKS-1:0] granted_1;
  logic [BANKS-1:0] granted_2;
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_busy_next;

  // level-engine ports
  assign incoming[0] = '{bank: lreq0_bank, op: lreq0_op, addr: lreq0_addr, tag: lreq0_tag, data: lreq0_data};
  assign incoming[1] = '{bank: lreq1_bank, op: lreq1_op, addr: lreq1_addr, tag: lreq1_tag, data: lreq1_data};
  assign incoming_valid = {lreq1_valid, lreq0_valid};
  assign lreq0_ready = not_full[0];
  assign lreq1_ready = not_full[1];

  // request queues
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      push[port] = incoming_valid[port] & not_full[port];
      shift[port] = grant[port] & tail_valid[port];
      load_head[port] = push[port] & (~head_valid[port] | (grant[port] & ~tail_valid[port]));
      load_tail[port] = push[port] & head_valid[port] & ~grant[port];
      head_valid_next[port] = tail_valid[port] | push[port] | (head_valid[port] & ~grant[port]);
      tail_valid_next[port] = (tail_valid[port] & ~grant[port]) | load_tail[port];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= '0;
      tail_valid <= '0;
      not_full <= '1;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      not_full <= ~tail_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (load_head[port]) begin
        head[port] <= incoming[port];
      end else if (shift[port]) begin
        head[port] <= tail[port];
      end
      if (load_tail[port]) begin
        tail[port] <= incoming[port];
      end
    end
  end

  // arrival order between the ports
  // port0_older[i][j] is set when slot i of port 0 arrived before slot j of port 1
  // entries that arrive in the same cycle count port 0 first
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      kept[port][0] = grant[port] ? tail_valid[port] : head_valid[port];
      kept[port][1] = tail_valid[port] & ~grant[port];
    end
    for (int i = 0; i < 2; i++) begin
      for (int j = 0; j < 2; j++) begin
        if (kept[0][i] && kept[1][j]) begin
          port0_older_next[i][j] = port0_older[i | int'(grant[0])][j | int'(grant[1])];
        end else if (kept[0][i]) begin
          port0_older_next[i][j] = 1'b1;
        end else begin
          port0_older_next[i][j] = ~kept[1][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port0_older <= '1;
    end else begin
      port0_older <= port0_older_next;
    end
  end

  // scheduler
  // eligibility is registered from the next head and the next bank history, so
  // the grant is a few gates from registers on its way to the slices
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      if (load_head[port]) begin
        head_bank_next[port] = incoming[port].bank;
      end else if (shift[port]) begin
        head_bank_next[port] = tail[port].bank;
      end else begin
        head_bank_next[port] = head[port].bank;
      end
      eligible_next[port] = head_valid_next[port] & ~bank_busy_next[head_bank_next[port]];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eligible <= '0;
    end else begin
      eligible <= eligible_next;
    end
  end

  assign same_slice = head[0].bank[2:1] == head[1].bank[2:1];

  always_comb begin
    grant[0] = eligible[0] & ~(eligible[1] & same_slice & ~port0_older[0][0]);
    grant[1] = eligible[1] & ~(eligible[0] & same_slice & port0_older[0][0]);
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_grant[bank] = (grant[0] & (head[0].bank == bank[2:0])) | (grant[1] & (head[1].bank == bank[2:0]));
    end
  end

  // bank spacing history
  assign bank_busy_next = bank_grant | granted_1 | granted_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      granted_1 <= '0;
      granted_2 <= '0;
      bank_busy <= '0;
    end else begin
      granted_1 <= bank_grant;
      granted_2 <= granted_1;
      bank_busy <= bank_busy_next;
    end
  end

  // slice requests
  always_comb begin
    for (int slice = 0; slice < QUARTERS; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        take[port][slice] = grant[port] & (head[port].bank[2:1] == slice[1:0]);
      end
    end
  end

  for (genvar slice = 0; slice < QUARTERS; slice++) begin : g_slice
    request_t chosen;

    assign chosen = take[1][slice] ? head[1] : head[0];
    assign sreq_valid[slice] = take[0][slice] | take[1][slice];
    assign sreq_bank[slice] = chosen.bank[0];
    assign sreq_op[slice] = chosen.op;
    assign sreq_addr[slice] = chosen.addr;
    assign sreq_tag[slice] = chosen.tag;
    assign sreq_data[slice] = chosen.data;
  end

  // checks
  // a grant from before a reset does not count
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on)
      bank_grant[bank] |-> !(($past(bank_grant[bank], 1) && $past(reset_n, 1))
                             || ($past(bank_grant[bank], 2) && $past(reset_n, 2) && $past(reset_n, 1))
                             || ($past(bank_grant[bank], 3) && $past(reset_n, 3) && $past(reset_n, 2) && $past(reset_n, 1))))
    else $error("bank %0d granted twice within four cycles", bank);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_eligible_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on) eligible[port] == (head_valid[port] & ~bank_busy[head[port].bank]))
    else $error("port %0d eligibility out of step", port);
  end

  for (genvar slice = 0; slice < QUARTERS; slice++) begin : g_slice_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on) !(take[0][slice] && take[1][slice]))
    else $error("slice %0d granted to both ports", slice);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on) push[port] |-> !tail_valid[port])
    else $error("request %0d taken into a full queue", port);
  end

  always @(posedge clk) if (reset_n === 1'b0) checks_on <= 1'b1;

endmodule
