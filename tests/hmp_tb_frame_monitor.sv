module hmp_tb_frame_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] fe_valid,
  input logic [3:0] fe_ready,
  input logic       pd_valid,
  input logic       pd_ready,
  input logic       pd_eof
);

  // the top keeps two frame configurations, which hold only while no lane starts more than
  // two frames beyond those whose pd_eof beat the port has accepted
  localparam int ROW_BEATS = 512;

  int beats [4];
  int starts [4];
  int completed;
  int lead;

  initial hmp_tb.frame_monitors++;

  always @(posedge clk) begin
    if (!rst_n) begin
      beats = '{default: 0};
      starts = '{default: 0};
      completed = 0;
    end else if (!hmp_tb.finished) begin
      for (int q = 0; q < 4; q++)
        if (fe_valid[q] && fe_ready[q]) begin
          if (beats[q] == 0) begin
            starts[q]++;
            lead = starts[q] - completed;
            if (lead > hmp_tb.start_lead_max)
              hmp_tb.start_lead_max = lead;
            if (lead > hmp_tb.start_bound)
              hmp_tb.report_error($sformatf("frame starts: lane %0d started frame %0d with %0d frames completed, expected at most %0d beyond them",
                                            q, starts[q] - 1, completed, hmp_tb.start_bound));
          end
          beats[q]++;
          if (beats[q] == ROW_BEATS * hmp_tb.frame_rows[starts[q] - 1])
            beats[q] = 0;
        end
      if (pd_valid && pd_ready && pd_eof)
        completed++;
    end
  end

endmodule

bind hmp_top hmp_tb_frame_monitor u_bench_frame_monitor (
  .clk(clk),
  .rst_n(rst_n),
  .fe_valid({fe3_valid, fe2_valid, fe1_valid, fe0_valid}),
  .fe_ready({fe3_ready, fe2_ready, fe1_ready, fe0_ready}),
  .pd_valid(pd_valid),
  .pd_ready(pd_ready),
  .pd_eof(pd_eof)
);
