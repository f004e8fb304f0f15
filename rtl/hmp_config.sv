module hmp_config
  import hmp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  input  logic                                  request,
  input  logic [ROWS_CODE_W:0]                    shadow,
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
  logic [QUARTERS-1:0][1:0] slice_starts;
  logic [1:0] lead_starts;
  logic [QUARTERS-1:0] stat_frame_before;
  logic [QUARTERS-1:0] slice_start;
  logic [QUARTERS-1:0] frame_start;
  logic eof_taken;
  logic [15:0] frames;
  logic [15:0] frames_next;
  logic [QUARTERS-1:0] sof_err;
  logic capture;
  logic sof_clear;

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
      rows_code <= shadow[ROWS_CODE_W-1:0];
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // status capture
  // the capture and its flag have no reset, because a core reset clears the acknowledge
  // and the copy after release must not rewrite a status that the ring may still be
  // loading for the same request
  assign capture = reset_n & copy & ~status_held;
  // shadow bit 5, above the rows code, is sof_clear
  assign sof_clear = capture & shadow[ROWS_CODE_W];

  always_ff @(posedge clk) begin
    if (capture) begin
      status_frames <= frames_next;
      status_sof_err <= sof_err;
    end
  end

  always_ff @(posedge clk) begin
    status_held <= request_sync & (status_held | (copy & reset_n));
  end

  // frame configurations by parity
  // a slice's stat_frame toggles one cycle after it accepts the first beat of a frame
  // and the change is seen here one cycle later, so the entry takes the configuration
  // from two cycles back, as it stood when that beat was accepted; the frame starts of
  // each slice are counted modulo 4, and a start is a new frame only when that slice has
  // started as many frames as the slice that leads, since a slice can be two frame starts
  // behind the leader and a parity cannot tell frame N from frame N+2
  always_comb begin
    for (int slice = 0; slice < QUARTERS; slice++) begin
      slice_start[slice] = stat_frame[slice] != stat_frame_before[slice];
      frame_start[slice] = slice_start[slice] && (slice_starts[slice] == lead_starts);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_code_accept <= ROWS_CODE_RESET;
      rows_code_toggle <= ROWS_CODE_RESET;
      stat_frame_before <= '0;
      slice_starts <= '0;
      lead_starts <= 2'd0;
      frame_rows <= {2{ROWS_CODE_RESET}};
    end else begin
      rows_code_accept <= rows_code;
      rows_code_toggle <= rows_code_accept;
      stat_frame_before <= stat_frame;
      for (int slice = 0; slice < QUARTERS; slice++) begin
        if (slice_start[slice]) begin
          slice_starts[slice] <= slice_starts[slice] + 2'd1;
        end
      end
      if (|frame_start) begin
        lead_starts <= lead_starts + 2'd1;
        frame_rows[~lead_starts[0]] <= rows_code_toggle;
      end
    end
  end

  // registered, so the slices see a flop at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_rows <= {QUARTERS{ROWS_CODE_RESET}};
    end else begin
      for (int slice = 0; slice < QUARTERS; slice++) begin
        ctl_rows[slice] <= frame_rows[stat_frame[slice]];
      end
    end
  end

  // frames completed and framing errors
  // a pd_eof beat accepted by the port is taken into one register, because the port's pd_valid
  // falls with rst_n at any time in the cycle; a fall inside the setup window of an edge leaves
  // the beat counted whole or not at all. The count adds it one edge later and the capture adds
  // it at once, so that a status holds every pd_eof beat accepted before the capture edge
  assign frames_next = frames + 16'(eof_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eof_taken <= 1'b0;
      frames <= '0;
      sof_err <= '0;
    end else begin
      eof_taken <= pd_valid & pd_ready & pd_eof;
      frames <= frames_next;
      // an error reported in the clearing cycle still sets its flag
      sof_err <= (sof_err & ~{QUARTERS{sof_clear}}) | stat_sof_err;
    end
  end

endmodule
