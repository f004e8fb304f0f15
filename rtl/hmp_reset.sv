module hmp_reset
  import hmp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                partition_rst_n,
  output logic                local_rst_n,
  input  logic [QUARTERS-1:0] slice_fe_ready,
  output logic [QUARTERS-1:0] fe_ready,
  input  logic                level_pd_valid,
  output logic                pd_valid
);

  logic reset_sync_n;
  logic port_open;

  hmp_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(reset_sync_n)
  );

  // distribution and local stages
  always_ff @(posedge clk) begin
    partition_rst_n <= reset_sync_n;
    local_rst_n <= partition_rst_n;
  end

  // opens one cycle after every partition leaves reset
  always_ff @(posedge clk) begin
    port_open <= local_rst_n;
  end

  // the synchronizer output closes the ports at once, before the registered reset arrives
  assign fe_ready = slice_fe_ready & {QUARTERS{port_open & reset_sync_n}};
  assign pd_valid = level_pd_valid & port_open & reset_sync_n;

endmodule
