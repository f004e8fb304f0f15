module hmp_formal
  import hmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0]                fe_valid,
  input  logic [3:0][WORD_W-1:0]    fe_data,
  input  logic [3:0][3:0]           fe_offset,
  input  logic [3:0]                fe_sof,
  input  logic                      pd_ready,
  input  logic [287:0]              depth_in,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      cfg_in,
  input  logic                      cfg_shift,
  input  logic                      cfg_update,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [23:0]               scan_in
);

  logic [3:0]       fe_ready;
  logic             pd_valid;
  logic [OUT_W-1:0] pd_data;
  logic [1:0]       pd_level;
  logic [6:0]       pd_x;
  logic [6:0]       pd_y;
  logic             pd_last;
  logic             pd_eof;
  logic [287:0]     depth_out;
  logic             cfg_out;
  logic [23:0]      scan_out;

  hmp_top dut (
    .fe0_valid(fe_valid[0]), .fe0_ready(fe_ready[0]), .fe0_data(fe_data[0]), .fe0_offset(fe_offset[0]), .fe0_sof(fe_sof[0]),
    .fe1_valid(fe_valid[1]), .fe1_ready(fe_ready[1]), .fe1_data(fe_data[1]), .fe1_offset(fe_offset[1]), .fe1_sof(fe_sof[1]),
    .fe2_valid(fe_valid[2]), .fe2_ready(fe_ready[2]), .fe2_data(fe_data[2]), .fe2_offset(fe_offset[2]), .fe2_sof(fe_sof[2]),
    .fe3_valid(fe_valid[3]), .fe3_ready(fe_ready[3]), .fe3_data(fe_data[3]), .fe3_offset(fe_offset[3]), .fe3_sof(fe_sof[3]),
    .pd_valid(pd_valid), .pd_ready(pd_ready), .pd_data(pd_data), .pd_level(pd_level), .pd_x(pd_x), .pd_y(pd_y),
    .pd_last(pd_last), .pd_eof(pd_eof),
    .depth_in(depth_in), .depth_out(depth_out),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .cfg_in(cfg_in), .cfg_shift(cfg_shift), .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .clk(clk), .rst_n(rst_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  hmp_formal_checks u_checks (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_taken(fe_valid[0] & fe_ready[0]),
    .request_ready({dut.lreq1_ready, dut.lreq0_ready}),
    .tail_valid(dut.u_request_xbar.tail_valid & {2{dut.local_rst_n}}),
    .tail_granted(dut.u_conditions.tail_granted),
    .tag_changed(dut.u_conditions.tag_changed),
    .tag_loaded(dut.u_level.u_picker.req_valid[1] && !dut.u_conditions.held && dut.u_level.u_picker.req_tag[1][3]),
    .region7_changed(dut.u_conditions.region7_changed),
    .region15_changed(dut.u_conditions.region15_changed),
    .entry33_decides(dut.u_conditions.entry33_decides)
  );

endmodule
