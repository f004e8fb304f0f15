module hmp_config
  import hmp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  request,
  input  logic [ROWS_CODE_W-1:0]                shadow,
  output logic                                  ack,
  output logic [15:0]                           status_frames,
  output logic [QUARTERS-1:0]                   status_sof_err,

  input  logic [QUARTERS-1:0]                   stat_frame,
  input  logic [QUARTERS-1:0]                   stat_sof_err,
  output logic [QUARTERS-1:0][ROWS_CODE_W-1:0]  ctl_rows,

  input  logic                                  pd_valid,
  input  logic                                  pd_ready,
  input  logic                                  pd_eof
);

  logic request_sync;
  logic copy;
  logic status_held;
  logic [ROWS_CODE_W-1:0] rows_code;
  logic [ROWS_CODE_W-1:0] rows_code_accept;
  logic [ROWS_CODE_W-1:0] rows_code_toggle;
  logic [1:0][ROWS_CODE_W-1:0] frame_rows;
  logic lead_parity;
  logic [QUARTERS-1:0] stat_frame_before;
  logic [QUARTERS-1:0] frame_start;
  logic [15:0] frames;
  logic [QUARTERS-1:0] sof_err;

  // the request synchronizer is never cleared, so that a core reset cannot hide a
  // request that is still high
  hmp_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(request),
    .q(request_sync)
  );

  // handshake and configuration register
  assign copy = request_sync & ~ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ack <= 1'b0;
      rows_code <= ROWS_CODE_RESET;
    end else if (copy) begin
      ack <= 1'b1;
      rows_code <= shadow;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // status capture
  // the capture and its flag have no reset, because a core reset clears the acknowledge
  // and the copy after release must not rewrite a status that the ring may still be
  // loading for the same request
  always_ff @(posedge clk) begin
    if (reset_n && copy && !status_held) begin
      status_frames <= frames;
      status_sof_err <= sof_err;
    end
  end

  always_ff @(posedge clk) begin
    status_held <= request_sync & (status_held | (copy & reset_n));
  end

  // frame configurations by parity
  // a slice's stat_frame toggles one cycle after it accepts the first beat of a frame
  // and the change is seen here one cycle later, so the entry takes the configuration
  // from two cycles back, as it stood when that beat was accepted
  always_comb begin
    for (int slice = 0; slice < QUARTERS; slice++) begin
      frame_start[slice] = (stat_frame[slice] != stat_frame_before[slice]) && (stat_frame[slice] != lead_parity);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_code_accept <= ROWS_CODE_RESET;
      rows_code_toggle <= ROWS_CODE_RESET;
      stat_frame_before <= '0;
      lead_parity <= 1'b0;
      frame_rows <= {2{ROWS_CODE_RESET}};
    end else begin
      rows_code_accept <= rows_code;
      rows_code_toggle <= rows_code_accept;
      stat_frame_before <= stat_frame;
      if (|frame_start) begin
        lead_parity <= ~lead_parity;
        frame_rows[~lead_parity] <= rows_code_toggle;
      end
    end
  end

  always_comb begin
    for (int slice = 0; slice < QUARTERS; slice++) begin
      ctl_rows[slice] = frame_rows[stat_frame[slice]];
    end
  end

  // frames completed and framing errors
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames <= '0;
      sof_err <= '0;
    end else begin
      if (pd_valid && pd_ready && pd_eof) begin
        frames <= frames + 16'd1;
      end
      sof_err <= sof_err | stat_sof_err;
    end
  end

endmodule
