module hmp_top
  import hmp_pkg::*;
(
  input  logic                 fe0_valid,
  output logic                 fe0_ready,
  input  logic [WORD_W-1:0]    fe0_data,
  input  logic [3:0]           fe0_offset,
  input  logic                 fe0_sof,

  input  logic                 fe1_valid,
  output logic                 fe1_ready,
  input  logic [WORD_W-1:0]    fe1_data,
  input  logic [3:0]           fe1_offset,
  input  logic                 fe1_sof,

  input  logic                 fe2_valid,
  output logic                 fe2_ready,
  input  logic [WORD_W-1:0]    fe2_data,
  input  logic [3:0]           fe2_offset,
  input  logic                 fe2_sof,

  input  logic                 fe3_valid,
  output logic                 fe3_ready,
  input  logic [WORD_W-1:0]    fe3_data,
  input  logic [3:0]           fe3_offset,
  input  logic                 fe3_sof,

  output logic                 pd_valid,
  input  logic                 pd_ready,
  output logic [OUT_W-1:0]     pd_data,
  output logic [1:0]           pd_level,
  output logic [6:0]           pd_x,
  output logic [6:0]           pd_y,
  output logic                 pd_last,
  output logic                 pd_eof,

  input  logic [287:0]         depth_in,
  output logic [287:0]         depth_out,

  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 cfg_in,
  input  logic                 cfg_shift,
  input  logic                 cfg_update,
  output logic                 cfg_out,

  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 scan_en,
  input  logic                 test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]          scan_out
);

  // reset
  logic partition_rst_n;
  logic local_rst_n;
  logic [QUARTERS-1:0] slice_fe_ready;
  logic [QUARTERS-1:0] fe_ready;
  logic level_pd_valid;

  // slice requests and returns
  logic [QUARTERS-1:0] sreq_valid;
  logic [QUARTERS-1:0] sreq_bank;
  logic [QUARTERS-1:0][1:0] sreq_op;
  logic [QUARTERS-1:0][ADDR_W-1:0] sreq_addr;
  logic [QUARTERS-1:0][TAG_W-1:0] sreq_tag;
  logic [QUARTERS-1:0][WORD_W-1:0] sreq_data;
  logic [QUARTERS-1:0] sret_valid;
  logic [QUARTERS-1:0] sret_xbar;
  logic [QUARTERS-1:0] sret_bank;
  logic [QUARTERS-1:0][1:0] sret_op;
  logic [QUARTERS-1:0][ADDR_W-1:0] sret_addr;
  logic [QUARTERS-1:0][TAG_W-1:0] sret_tag;
  logic [QUARTERS-1:0][WORD_W-1:0] sret_data;
  logic [QUARTERS-1:0] lret_valid;
  logic [QUARTERS-1:0] lret_xbar;
  logic [QUARTERS-1:0] lret_bank;
  logic [QUARTERS-1:0][1:0] lret_op;
  logic [QUARTERS-1:0][ADDR_W-1:0] lret_addr;
  logic [QUARTERS-1:0][TAG_W-1:0] lret_tag;
  logic [QUARTERS-1:0][WORD_W-1:0] lret_data;
  logic [QUARTERS-1:0] lhold;
  logic [QUARTERS-1:0] hold;

  // level-engine requests
  logic lreq0_valid;
  logic lreq0_ready;
  logic [2:0] lreq0_bank;
  logic [1:0] lreq0_op;
  logic [ADDR_W-1:0] lreq0_addr;
  logic [TAG_W-1:0] lreq0_tag;
  logic [WORD_W-1:0] lreq0_data;
  logic lreq1_valid;
  logic lreq1_ready;
  logic [2:0] lreq1_bank;
  logic [1:0] lreq1_op;
  logic [ADDR_W-1:0] lreq1_addr;
  logic [TAG_W-1:0] lreq1_tag;
  logic [WORD_W-1:0] lreq1_data;

  // configuration and status
  logic [QUARTERS-1:0][ROWS_CODE_W-1:0] ctl_rows;
  logic [QUARTERS-1:0] stat_frame;
  logic [QUARTERS-1:0] stat_sof_err;
  logic ring_request;
  logic [ROWS_CODE_W:0] ring_shadow;
  logic core_ack;
  logic [15:0] status_frames;
  logic [QUARTERS-1:0] status_sof_err;

  // passing depth bus
  logic [287:0] depth_west;

  // The level engine's 14 chains in the order of the top's pins from the west: five among the
  // west slices' chains, four in the middle and five among the east slices' chains.
  logic [13:0] level_scan_in;
  logic [13:0] level_scan_out;

  assign level_scan_in = {scan_in[22], scan_in[15:14], scan_in[11:10], scan_in[19:16], scan_in[20], scan_in[7:6], scan_in[3:2]};
  assign {scan_out[22], scan_out[15:14], scan_out[11:10], scan_out[19:16], scan_out[20], scan_out[7:6], scan_out[3:2]} = level_scan_out;

  hmp_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .partition_rst_n(partition_rst_n),
    .local_rst_n(local_rst_n),
    .slice_fe_ready(slice_fe_ready),
    .fe_ready(fe_ready),
    .level_pd_valid(level_pd_valid),
    .pd_valid(pd_valid)
  );

  assign fe0_ready = fe_ready[0];
  assign fe1_ready = fe_ready[1];
  assign fe2_ready = fe_ready[2];
  assign fe3_ready = fe_ready[3];

  hmp_slice u_slice0 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .fe_valid(fe0_valid),
    .fe_ready(slice_fe_ready[0]),
    .fe_data(fe0_data),
    .fe_offset(fe0_offset),
    .fe_sof(fe0_sof),
    .hold(hold[0]),
    .ctl_rows(ctl_rows[0]),
    .stat_frame(stat_frame[0]),
    .stat_sof_err(stat_sof_err[0]),
    .sreq_valid(sreq_valid[0]),
    .sreq_bank(sreq_bank[0]),
    .sreq_op(sreq_op[0]),
    .sreq_addr(sreq_addr[0]),
    .sreq_tag(sreq_tag[0]),
    .sreq_data(sreq_data[0]),
    .sret_valid(sret_valid[0]),
    .sret_xbar(sret_xbar[0]),
    .sret_bank(sret_bank[0]),
    .sret_op(sret_op[0]),
    .sret_addr(sret_addr[0]),
    .sret_tag(sret_tag[0]),
    .sret_data(sret_data[0])
  );

  hmp_slice u_slice1 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .fe_valid(fe1_valid),
    .fe_ready(slice_fe_ready[1]),
    .fe_data(fe1_data),
    .fe_offset(fe1_offset),
    .fe_sof(fe1_sof),
    .hold(hold[1]),
    .ctl_rows(ctl_rows[1]),
    .stat_frame(stat_frame[1]),
    .stat_sof_err(stat_sof_err[1]),
    .sreq_valid(sreq_valid[1]),
    .sreq_bank(sreq_bank[1]),
    .sreq_op(sreq_op[1]),
    .sreq_addr(sreq_addr[1]),
    .sreq_tag(sreq_tag[1]),
    .sreq_data(sreq_data[1]),
    .sret_valid(sret_valid[1]),
    .sret_xbar(sret_xbar[1]),
    .sret_bank(sret_bank[1]),
    .sret_op(sret_op[1]),
    .sret_addr(sret_addr[1]),
    .sret_tag(sret_tag[1]),
    .sret_data(sret_data[1])
  );

  hmp_slice u_slice2 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .fe_valid(fe2_valid),
    .fe_ready(slice_fe_ready[2]),
    .fe_data(fe2_data),
    .fe_offset(fe2_offset),
    .fe_sof(fe2_sof),
    .hold(hold[2]),
    .ctl_rows(ctl_rows[2]),
    .stat_frame(stat_frame[2]),
    .stat_sof_err(stat_sof_err[2]),
    .sreq_valid(sreq_valid[2]),
    .sreq_bank(sreq_bank[2]),
    .sreq_op(sreq_op[2]),
    .sreq_addr(sreq_addr[2]),
    .sreq_tag(sreq_tag[2]),
    .sreq_data(sreq_data[2]),
    .sret_valid(sret_valid[2]),
    .sret_xbar(sret_xbar[2]),
    .sret_bank(sret_bank[2]),
    .sret_op(sret_op[2]),
    .sret_addr(sret_addr[2]),
    .sret_tag(sret_tag[2]),
    .sret_data(sret_data[2])
  );

  hmp_slice u_slice3 (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .fe_valid(fe3_valid),
    .fe_ready(slice_fe_ready[3]),
    .fe_data(fe3_data),
    .fe_offset(fe3_offset),
    .fe_sof(fe3_sof),
    .hold(hold[3]),
    .ctl_rows(ctl_rows[3]),
    .stat_frame(stat_frame[3]),
    .stat_sof_err(stat_sof_err[3]),
    .sreq_valid(sreq_valid[3]),
    .sreq_bank(sreq_bank[3]),
    .sreq_op(sreq_op[3]),
    .sreq_addr(sreq_addr[3]),
    .sreq_tag(sreq_tag[3]),
    .sreq_data(sreq_data[3]),
    .sret_valid(sret_valid[3]),
    .sret_xbar(sret_xbar[3]),
    .sret_bank(sret_bank[3]),
    .sret_op(sret_op[3]),
    .sret_addr(sret_addr[3]),
    .sret_tag(sret_tag[3]),
    .sret_data(sret_data[3])
  );

  hmp_level_engine u_level (
    .clk(clk),
    .rst_n(partition_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(level_scan_in),
    .scan_out(level_scan_out),
    .lreq0_valid(lreq0_valid),
    .lreq0_ready(lreq0_ready),
    .lreq0_bank(lreq0_bank),
    .lreq0_op(lreq0_op),
    .lreq0_addr(lreq0_addr),
    .lreq0_tag(lreq0_tag),
    .lreq0_data(lreq0_data),
    .lreq1_valid(lreq1_valid),
    .lreq1_ready(lreq1_ready),
    .lreq1_bank(lreq1_bank),
    .lreq1_op(lreq1_op),
    .lreq1_addr(lreq1_addr),
    .lreq1_tag(lreq1_tag),
    .lreq1_data(lreq1_data),
    .lret0_valid(lret_valid[0]),
    .lret0_xbar(lret_xbar[0]),
    .lret0_bank(lret_bank[0]),
    .lret0_op(lret_op[0]),
    .lret0_addr(lret_addr[0]),
    .lret0_tag(lret_tag[0]),
    .lret0_data(lret_data[0]),
    .lret1_valid(lret_valid[1]),
    .lret1_xbar(lret_xbar[1]),
    .lret1_bank(lret_bank[1]),
    .lret1_op(lret_op[1]),
    .lret1_addr(lret_addr[1]),
    .lret1_tag(lret_tag[1]),
    .lret1_data(lret_data[1]),
    .lret2_valid(lret_valid[2]),
    .lret2_xbar(lret_xbar[2]),
    .lret2_bank(lret_bank[2]),
    .lret2_op(lret_op[2]),
    .lret2_addr(lret_addr[2]),
    .lret2_tag(lret_tag[2]),
    .lret2_data(lret_data[2]),
    .lret3_valid(lret_valid[3]),
    .lret3_xbar(lret_xbar[3]),
    .lret3_bank(lret_bank[3]),
    .lret3_op(lret_op[3]),
    .lret3_addr(lret_addr[3]),
    .lret3_tag(lret_tag[3]),
    .lret3_data(lret_data[3]),
    .lhold(lhold),
    .pd_valid(level_pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_level(pd_level),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .pd_last(pd_last),
    .pd_eof(pd_eof)
  );

  hmp_request_xbar u_request_xbar (
    .clk(clk),
    .reset_n(local_rst_n),
    .lreq0_valid(lreq0_valid),
    .lreq0_ready(lreq0_ready),
    .lreq0_bank(lreq0_bank),
    .lreq0_op(lreq0_op),
    .lreq0_addr(lreq0_addr),
    .lreq0_tag(lreq0_tag),
    .lreq0_data(lreq0_data),
    .lreq1_valid(lreq1_valid),
    .lreq1_ready(lreq1_ready),
    .lreq1_bank(lreq1_bank),
    .lreq1_op(lreq1_op),
    .lreq1_addr(lreq1_addr),
    .lreq1_tag(lreq1_tag),
    .lreq1_data(lreq1_data),
    .sreq_valid(sreq_valid),
    .sreq_bank(sreq_bank),
    .sreq_op(sreq_op),
    .sreq_addr(sreq_addr),
    .sreq_tag(sreq_tag),
    .sreq_data(sreq_data)
  );

  hmp_return_regs u_return_regs (
    .clk(clk),
    .reset_n(local_rst_n),
    .sret_valid(sret_valid),
    .sret_xbar(sret_xbar),
    .sret_bank(sret_bank),
    .sret_op(sret_op),
    .sret_addr(sret_addr),
    .sret_tag(sret_tag),
    .sret_data(sret_data),
    .lret_valid(lret_valid),
    .lret_xbar(lret_xbar),
    .lret_bank(lret_bank),
    .lret_op(lret_op),
    .lret_addr(lret_addr),
    .lret_tag(lret_tag),
    .lret_data(lret_data),
    .lhold(lhold),
    .hold(hold)
  );

  hmp_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .request(ring_request),
    .shadow(ring_shadow),
    .ack(core_ack),
    .status_frames(status_frames),
    .status_sof_err(status_sof_err)
  );

  hmp_config u_config (
    .clk(clk),
    .reset_n(local_rst_n),
    .request(ring_request),
    .shadow(ring_shadow),
    .ack(core_ack),
    .status_frames(status_frames),
    .status_sof_err(status_sof_err),
    .stat_frame(stat_frame),
    .stat_sof_err(stat_sof_err),
    .ctl_rows(ctl_rows),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_eof(pd_eof)
  );

  hmp_depth_stage u_depth_west (
    .clk(clk),
    .data_in(depth_in),
    .data_out(depth_west)
  );

  hmp_depth_stage u_depth_east (
    .clk(clk),
    .data_in(depth_west),
    .data_out(depth_out)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[21] = 1'b0;
  assign scan_out[23] = 1'b0;

endmodule
