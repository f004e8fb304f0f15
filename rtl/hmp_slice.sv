module hmp_slice
  import hmp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out,

  input  logic                   fe_valid,
  output logic                   fe_ready,
  input  logic [WORD_W-1:0]      fe_data,
  input  logic [3:0]             fe_offset,
  input  logic                   fe_sof,

  input  logic                   hold,
  input  logic [ROWS_CODE_W-1:0] ctl_rows,
  output logic                   stat_frame,
  output logic                   stat_sof_err,

  input  logic                   sreq_valid,
  input  logic                   sreq_bank,
  input  logic [1:0]             sreq_op,
  input  logic [ADDR_W-1:0]      sreq_addr,
  input  logic [TAG_W-1:0]       sreq_tag,
  input  logic [WORD_W-1:0]      sreq_data,

  output logic                   sret_valid,
  output logic                   sret_xbar,
  output logic                   sret_bank,
  output logic [1:0]             sret_op,
  output logic [ADDR_W-1:0]      sret_addr,
  output logic [TAG_W-1:0]       sret_tag,
  output logic [WORD_W-1:0]      sret_data
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  localparam int INFO_W = 1 + ADDR_W + 2 + TAG_W;
  localparam int BEAT_W = MERGE_LANES * BIN_W;

  // chains are stitched in layout
  assign scan_out = '0;

  logic gate_test;

  assign gate_test = scan_en | test_mode;

  // local reset, hold and bank phase
  logic reset_n;
  logic hold_q;
  logic phase;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_q <= 1'b0;
      phase <= 1'b0;
    end else begin
      hold_q <= hold;
      phase <= ~phase;
    end
  end

  // lane ingress
  logic              beat_valid;
  logic [WORD_W-1:0] beat_data;
  logic [3:0]        beat_offset;
  logic [2:0]        beat_index;
  logic              beat_second;
  logic [INFO_W-1:0] beat_info;
  logic [1:0]        local_taken;

  hmp_ingress #(
    .INFO_W(INFO_W)
  ) u_ingress (
    .clk(clk),
    .rst_n(reset_n),
    .gate_test(gate_test),
    .fe_valid(fe_valid),
    .fe_ready(fe_ready),
    .fe_data(fe_data),
    .fe_offset(fe_offset),
    .fe_sof(fe_sof),
    .ctl_rows(ctl_rows),
    .stat_frame(stat_frame),
    .stat_sof_err(stat_sof_err),
    .credit_return(local_taken),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_offset(beat_offset),
    .beat_index(beat_index),
    .beat_second(beat_second),
    .beat_info(beat_info)
  );

  // alignment crossbar
  logic              aligned_valid;
  logic [BEAT_W-1:0] aligned_data;
  logic              aligned_second;
  logic [INFO_W-1:0] aligned_info;

  hmp_align #(
    .INFO_W(INFO_W)
  ) u_align (
    .clk(clk),
    .rst_n(reset_n),
    .gate_test(gate_test),
    .in_valid(beat_valid),
    .in_data(beat_data),
    .in_offset(beat_offset),
    .in_index(beat_index),
    .in_second(beat_second),
    .in_info(beat_info),
    .out_valid(aligned_valid),
    .out_data(aligned_data),
    .out_second(aligned_second),
    .out_info(aligned_info)
  );

  // pair adder
  logic              word_valid;
  logic [BEAT_W-1:0] word_data;
  logic [INFO_W-1:0] word_info;
  logic              word_bank;
  logic [ADDR_W-1:0] word_addr;
  logic [1:0]        word_op;
  logic [TAG_W-1:0]  word_tag;

  hmp_pair_adder #(
    .INFO_W(INFO_W)
  ) u_pair_adder (
    .clk(clk),
    .rst_n(reset_n),
    .gate_test(gate_test),
    .in_valid(aligned_valid),
    .in_data(aligned_data),
    .in_second(aligned_second),
    .in_info(aligned_info),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_info(word_info)
  );

  assign {word_bank, word_addr, word_op, word_tag} = word_info;

  // banks
  logic              ret_valid [2];
  logic              ret_xbar [2];
  logic [1:0]        ret_op [2];
  logic [ADDR_W-1:0] ret_addr [2];
  logic [TAG_W-1:0]  ret_tag [2];
  logic [WORD_W-1:0] ret_data [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    hmp_bank #(
      .BANK(b[0])
    ) u_bank (
      .clk(clk),
      .rst_n(reset_n),
      .gate_test(gate_test),
      .phase(phase),
      .hold(hold_q),
      .sreq_valid(sreq_valid & (sreq_bank == b[0])),
      .sreq_op(sreq_op),
      .sreq_addr(sreq_addr),
      .sreq_tag(sreq_tag),
      .sreq_data(sreq_data),
      .push_valid(word_valid & (word_bank == b[0])),
      .push_op(word_op),
      .push_addr(word_addr),
      .push_tag(word_tag),
      .push_data(word_data),
      .local_taken(local_taken[b]),
      .ret_valid(ret_valid[b]),
      .ret_xbar(ret_xbar[b]),
      .ret_op(ret_op[b]),
      .ret_addr(ret_addr[b]),
      .ret_tag(ret_tag[b]),
      .ret_data(ret_data[b])
    );
  end

  // return register
  logic return_any;
  logic return_clk;

  assign return_any = ret_valid[0] | ret_valid[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sret_valid <= 1'b0;
    end else begin
      sret_valid <= return_any;
    end
  end

  hmp_clock_gate u_return_gate (
    .clk(clk),
    .enable(return_any | ~reset_n),
    .test_mode(gate_test),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (ret_valid[1]) begin
      sret_xbar <= ret_xbar[1];
      sret_bank <= 1'b1;
      sret_op <= ret_op[1];
      sret_addr <= ret_addr[1];
      sret_tag <= ret_tag[1];
      sret_data <= ret_data[1];
    end else begin
      sret_xbar <= ret_xbar[0];
      sret_bank <= 1'b0;
      sret_op <= ret_op[0];
      sret_addr <= ret_addr[0];
      sret_tag <= ret_tag[0];
      sret_data <= ret_data[0];
    end
  end

  // return check
  always_ff @(posedge clk) begin
    if (reset_n && checks_on) begin
      assert (!(ret_valid[0] && ret_valid[1]))
        else $error("slice returns of both banks in one cycle");
    end
  end

  always @(posedge clk) if (reset_n === 1'b0) checks_on <= 1'b1;

endmodule
