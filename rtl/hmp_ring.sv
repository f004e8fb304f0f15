module hmp_ring
  import hmp_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   cfg_in,
  input  logic                   cfg_shift,
  input  logic                   cfg_update,
  output logic                   cfg_out,

  output logic                   request,
  output logic [ROWS_CODE_W:0]    shadow,
  input  logic                   ack,
  input  logic [15:0]            status_frames,
  input  logic [QUARTERS-1:0]    status_sof_err
);

  logic ring_reset_sync_n;
  logic ring_reset_n;
  logic ack_sync;
  logic [RING_W-1:0] ring;
  logic idle;
  logic update;
  logic status_load;

  hmp_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(1'b1),
    .q(ring_reset_sync_n)
  );

  // ring_rst_n clears the synchronizer output at once, at any time in the cycle; the ring register
  // and the update term take the reset one register later, so that it changes only at a ring_clk
  // edge and neither they nor the shadow see the asynchronous fall
  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_reset_sync_n;
  end

  // the acknowledge synchronizer is never cleared, so that the handshake cannot look
  // idle after a ring reset while the core still holds its acknowledge
  hmp_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(ack),
    .q(ack_sync)
  );

  // handshake
  assign idle = ~request & ~ack_sync;
  assign update = ring_reset_n & cfg_update & ~cfg_shift & idle;
  assign status_load = request & ack_sync;

  // ring
  // a status load wins over a shift, which the host must not give in that window
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring <= '0;
    end else if (status_load) begin
      ring[RING_W-1:8] <= {4'b0000, status_sof_err, status_frames};
    end else if (cfg_shift) begin
      ring <= {cfg_in, ring[RING_W-1:1]};
    end
  end

  // request
  // the request clears on the first ring_clk edge after ring_rst_n falls, reading the synchronizer
  // output itself, so that a request left high by power-up or by an update in flight is low before
  // a core reset of minimum length that falls with the ring reset ends. The request is a single
  // register, so a fall inside the setup window of that edge leaves it whole, cleared or still
  // high, and the next edge clears it. An update on that edge still sets it, because the update
  // term reads the registered reset alone, and the edge after clears it
  always_ff @(posedge ring_clk) begin
    if (update) begin
      request <= 1'b1;
    end else if (!ring_reset_n || !ring_reset_sync_n || status_load) begin
      request <= 1'b0;
    end
  end

  // the shadow holds ring bits 5:0, the rows code and sof_clear above it, and keeps its value
  // through a ring reset
  always_ff @(posedge ring_clk) begin
    if (update) begin
      shadow <= ring[ROWS_CODE_W:0];
    end
  end

  assign cfg_out = ring[0];

endmodule
