module hmp_ingress
  import hmp_pkg::*;
#(
  parameter int INFO_W = 1 + ADDR_W + 2 + TAG_W
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_test,

  input  logic                   fe_valid,
  output logic                   fe_ready,
  input  logic [WORD_W-1:0]      fe_data,
  input  logic [3:0]             fe_offset,
  input  logic                   fe_sof,

  input  logic [ROWS_CODE_W-1:0] ctl_rows,
  output logic                   stat_frame,
  output logic                   stat_sof_err,

  input  logic [1:0]             credit_return,

  output logic                   beat_valid,
  output logic [WORD_W-1:0]      beat_data,
  output logic [3:0]             beat_offset,
  output logic [2:0]             beat_index,
  output logic                   beat_second,
  output logic [INFO_W-1:0]      beat_info
);

  localparam int PAIR_W = $clog2(PAIRS);
  localparam int ROW_W = $clog2(MAX_ROWS);
  localparam int COUNT_W = PAIR_W + 4;
  localparam int ENTRY_W = WORD_W + 4 + 3 + 1 + INFO_W;
  localparam int CREDIT_W = $clog2(LOCAL_QUEUE_DEPTH + 1);

  // lane input register
  logic               in_valid;
  logic [WORD_W-1:0]  in_data;
  logic [3:0]         in_offset;
  logic               in_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= fe_valid & fe_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fe_data;
    in_offset <= fe_offset;
    in_sof <= fe_sof;
  end

  // beat, pair and row counters
  logic [COUNT_W-1:0] beat_count;
  logic [ROW_W-1:0]   row;
  logic               last_row;
  logic               frame_first;

  assign frame_first = (beat_count == '0) && (row == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      row <= '0;
      last_row <= 1'b0;
    end else if (in_valid) begin
      beat_count <= beat_count + 1'b1;
      if (&beat_count) begin
        if (last_row) begin
          row <= '0;
          last_row <= 1'b0;
        end else begin
          row <= row + 1'b1;
          last_row <= (row == {ctl_rows, 3'b110});
        end
      end
    end
  end

  // frame parity and framing check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_frame <= 1'b0;
      stat_sof_err <= 1'b0;
    end else begin
      stat_frame <= stat_frame ^ (in_valid & frame_first);
      stat_sof_err <= in_valid & (in_sof != frame_first);
    end
  end

  // word routing of the beat
  logic [PAIR_W-1:0] pair;
  logic [2:0]        index;
  logic              second;
  logic              bank;
  logic [ADDR_W-1:0] addr;
  logic [1:0]        op;
  logic [TAG_W-1:0]  tag;

  assign second = beat_count[0];
  assign index = beat_count[3:1];
  assign pair = beat_count[COUNT_W-1:4];
  assign bank = index[0] ^ pair[0];
  assign addr = ADDR_W'({pair, index[2:1]});
  assign op = row[0] ? OP_ADD : OP_WR;
  assign tag = {stat_frame, last_row, row[ROW_W-1:1]};

  logic [ENTRY_W-1:0] in_entry;

  assign in_entry = {in_data, in_offset, index, second, bank, addr, op, tag};

  // skid storage
  // ready is taken from the storage count alone, so two entries are needed for
  // the beats still arriving after ready falls. The input register bypasses
  // the storage when it is empty.
  logic [ENTRY_W-1:0] skid [2];
  logic [1:0]         skid_count;
  logic               skid_write;
  logic               skid_read;
  logic               skid_push;
  logic [ENTRY_W-1:0] head;
  logic               head_valid;
  logic               head_second;
  logic               head_bank;
  logic               pop;
  logic [1:0]         count_next;

  assign head = (skid_count == 2'd0) ? in_entry : skid[skid_read];
  assign head_valid = (skid_count != 2'd0) | in_valid;
  assign head_second = head[INFO_W];
  assign head_bank = head[INFO_W - 1];

  // credits per bank queue
  logic [CREDIT_W-1:0] credit [2];
  logic                head_credit;
  logic [1:0]          credit_take;

  assign head_credit = head_bank ? (credit[1] != '0) : (credit[0] != '0);
  assign pop = head_valid & (~head_second | head_credit);
  assign credit_take[0] = pop & head_second & ~head_bank;
  assign credit_take[1] = pop & head_second & head_bank;

  for (genvar b = 0; b < 2; b++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[b] <= CREDIT_W'(LOCAL_QUEUE_DEPTH);
      end else if (credit_take[b] != credit_return[b]) begin
        credit[b] <= credit_take[b] ? credit[b] - 1'b1 : credit[b] + 1'b1;
      end
    end
  end

  assign skid_push = in_valid & ~((skid_count == 2'd0) & pop);
  assign count_next = skid_count + {1'b0, skid_push} - {1'b0, pop & (skid_count != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      fe_ready <= 1'b0;
    end else begin
      skid_count <= count_next;
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ (pop & (skid_count != 2'd0));
      fe_ready <= (count_next == 2'd0);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    hmp_clock_gate u_gate (
      .clk(clk),
      .enable((skid_push & (skid_write == e[0])) | ~rst_n),
      .test_mode(gate_test),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_entry;
    end

    assign skid[e] = stored;
  end

  // beat register toward the alignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    {beat_data, beat_offset, beat_index, beat_second, beat_info} <= head;
  end

endmodule
