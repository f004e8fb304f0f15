module hmp_tb_engine_monitor
  import hmp_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [1:0]                  req_valid,
  input logic [1:0]                  req_ready,
  input logic [1:0][2:0]             req_bank,
  input logic [1:0][1:0]             req_op,
  input logic [1:0][ADDR_W-1:0]      req_addr,
  input logic [1:0][TAG_W-1:0]       req_tag,
  input logic [3:0]                  ret_valid,
  input logic [3:0]                  ret_xbar,
  input logic [3:0]                  ret_bank,
  input logic [3:0][ADDR_W-1:0]      ret_addr,
  input logic [3:0][TAG_W-1:0]       ret_tag
);

  longint cycle = 0;

  initial hmp_tb.engine_monitors++;

  // quiet window: a quarter's next row of 2x2 words comes at least QUIET + 16 cycles after
  // the last word of the pair that closes its row
  logic [7:0] closing_words [4];
  logic [7:0] closing_row [4];
  bit         closed [4];
  longint     closed_at [4];
  bit         row_known [4];

  // merge requests per slot: frame and number within the frame
  int slot_frame [int];
  int slot_count [int];

  task automatic local_return(int q, logic [ADDR_W-1:0] addr, logic bank, logic [TAG_W-1:0] tag);
    logic [7:0] row_key;
    logic [2:0] word;
    longint gap;
    row_key = {tag[8], tag[6:0]};
    word = {addr[1:0], bank ^ addr[2]};
    if (closed[q] && row_key != closing_row[q]) begin
      gap = cycle - closed_at[q];
      if (hmp_tb.quiet_gap_min < 0 || gap < hmp_tb.quiet_gap_min)
        hmp_tb.quiet_gap_min = gap;
      if (gap < hmp_tb.quiet_bound)
        hmp_tb.report_error($sformatf("quiet window: quarter %0d sent its next row of 2x2 words %0d cycles after closing a row, expected at least %0d",
                                      q, gap, hmp_tb.quiet_bound));
      closed[q] = 1'b0;
    end
    if (!row_known[q] || row_key != closing_row[q]) begin
      row_known[q] = 1'b1;
      closing_row[q] = row_key;
      closing_words[q] = '0;
    end
    if (addr[6:2] == 5'd31) begin
      closing_words[q][word] = 1'b1;
      if (closing_words[q] == 8'hff) begin
        closed[q] = 1'b1;
        closed_at[q] = cycle;
      end
    end
  endtask

  task automatic merge_request(int port, logic [2:0] bank, logic [1:0] op, logic [ADDR_W-1:0] addr, logic [TAG_W-1:0] tag);
    int level;
    int quarter;
    int region;
    int word;
    int slot;
    int frame;
    int count;
    int level_rows;
    int row;
    logic [1:0] want_op;
    logic [TAG_W-1:0] want_tag;
    level = addr[6] ? 2 : 1;
    quarter = addr[6] ? int'(addr[4:3]) : int'(addr[5:4]);
    region = addr[6] ? int'(addr[2:0]) : int'(addr[3:0]);
    word = int'(3'(bank - addr[2:0] - 3'(2 * quarter)));
    slot = ((level * 4 + quarter) * 16 + region) * 8 + word;
    frame = slot_frame.exists(slot) ? slot_frame[slot] : 0;
    count = slot_count.exists(slot) ? slot_count[slot] : 0;
    level_rows = hmp_tb.frame_rows[frame] >> (level + 1);
    row = count / 2;
    want_op = (count % 2 == 1) ? OP_ADD : OP_WR;
    want_tag = {1'(frame + 1), want_op == OP_ADD && row == level_rows - 1, 1'b0, 6'(row)};
    if (hmp_tb.negative == "tag")
      want_tag[8] = ~want_tag[8];
    if (addr[7] !== 1'b1 || op !== want_op || tag !== want_tag || quarter % 2 != port)
      hmp_tb.report_error($sformatf("merge request on port %0d for level %0d quarter %0d region %0d word %0d: op %0d tag %h, expected op %0d tag %h on port %0d (frame %0d, row %0d)",
                                    port, level, quarter, region, word, op, tag, want_op, want_tag, quarter % 2, frame, row));
    count++;
    if (count == 2 * level_rows) begin
      count = 0;
      frame++;
    end
    slot_frame[slot] = frame;
    slot_count[slot] = count;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      closed = '{default: 1'b0};
      row_known = '{default: 1'b0};
      slot_frame.delete();
      slot_count.delete();
    end else if (!hmp_tb.finished) begin
      for (int q = 0; q < 4; q++)
        if (ret_valid[q] && !ret_xbar[q])
          local_return(q, ret_addr[q], ret_bank[q], ret_tag[q]);
      for (int p = 0; p < 2; p++)
        if (req_valid[p] && req_ready[p] && req_op[p] != OP_RD)
          merge_request(p, req_bank[p], req_op[p], req_addr[p], req_tag[p]);
    end
    cycle++;
  end

endmodule

module hmp_tb_picker_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] choice_valid,
  input logic [1:0] advance,
  input logic [1:0] req_valid,
  input logic [1:0] req_ready
);

  // port 1's wait: cycles from its choice to the top taking the request
  int choice_age = 0;
  int request_age = 0;
  int request_choice_age = 0;
  int wait_cycles;

  initial hmp_tb.picker_monitors++;

  always @(posedge clk) begin
    if (!rst_n) begin
      choice_age = 0;
      request_age = 0;
      request_choice_age = 0;
    end else if (!hmp_tb.finished) begin
      if (req_valid[1]) begin
        request_age++;
        if (req_ready[1]) begin
          wait_cycles = request_choice_age + request_age;
          hmp_tb.port1_requests++;
          if (wait_cycles > hmp_tb.port1_wait_max)
            hmp_tb.port1_wait_max = wait_cycles;
          if (wait_cycles > hmp_tb.wait_bound)
            hmp_tb.report_error($sformatf("picker port 1 request taken %0d cycles after its choice, expected at most %0d",
                                          wait_cycles, hmp_tb.wait_bound));
          request_age = 0;
        end
      end
      if (choice_valid[1]) begin
        choice_age++;
        if (advance[1]) begin
          request_choice_age = choice_age;
          choice_age = 0;
        end
      end
    end
  end

endmodule

module hmp_tb_xbar_monitor
  import hmp_pkg::*;
(
  input logic                   clk,
  input logic                   reset_n,
  input logic [QUARTERS-1:0]    sreq_valid,
  input logic [QUARTERS-1:0]    sreq_bank,
  input logic [QUARTERS-1:0][1:0] sreq_op
);

  // review case R2: a read for bank 0 and then one for bank 1 of a slice in the next cycle,
  // counted by the parity of the first cycle since reset
  logic [QUARTERS-1:0] bank0_read;
  longint cycle;

  initial hmp_tb.xbar_monitors++;

  always @(posedge clk) begin
    if (!reset_n) begin
      bank0_read <= '0;
      cycle <= 0;
    end else begin
      for (int s = 0; s < QUARTERS; s++) begin
        if (bank0_read[s] && sreq_valid[s] && sreq_bank[s] && sreq_op[s] == OP_RD)
          hmp_tb.r2_count[s][(cycle - 1) % 2]++;
        bank0_read[s] <= sreq_valid[s] && !sreq_bank[s] && sreq_op[s] == OP_RD;
      end
      cycle <= cycle + 1;
    end
  end

endmodule

bind hmp_level_engine hmp_tb_engine_monitor u_bench_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .req_valid({lreq1_valid, lreq0_valid}),
  .req_ready({lreq1_ready, lreq0_ready}),
  .req_bank({lreq1_bank, lreq0_bank}),
  .req_op({lreq1_op, lreq0_op}),
  .req_addr({lreq1_addr, lreq0_addr}),
  .req_tag({lreq1_tag, lreq0_tag}),
  .ret_valid({lret3_valid, lret2_valid, lret1_valid, lret0_valid}),
  .ret_xbar({lret3_xbar, lret2_xbar, lret1_xbar, lret0_xbar}),
  .ret_bank({lret3_bank, lret2_bank, lret1_bank, lret0_bank}),
  .ret_addr({lret3_addr, lret2_addr, lret1_addr, lret0_addr}),
  .ret_tag({lret3_tag, lret2_tag, lret1_tag, lret0_tag})
);

bind hmp_request_picker hmp_tb_picker_monitor u_bench_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .choice_valid(choice_valid),
  .advance(advance),
  .req_valid(req_valid),
  .req_ready(req_ready)
);

bind hmp_request_xbar hmp_tb_xbar_monitor u_bench_monitor (
  .clk(clk),
  .reset_n(reset_n),
  .sreq_valid(sreq_valid),
  .sreq_bank(sreq_bank),
  .sreq_op(sreq_op)
);
