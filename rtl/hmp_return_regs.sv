module hmp_return_regs
  import hmp_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,

  input  logic [QUARTERS-1:0]              sret_valid,
  input  logic [QUARTERS-1:0]              sret_xbar,
  input  logic [QUARTERS-1:0]              sret_bank,
  input  logic [QUARTERS-1:0][1:0]         sret_op,
  input  logic [QUARTERS-1:0][ADDR_W-1:0]  sret_addr,
  input  logic [QUARTERS-1:0][TAG_W-1:0]   sret_tag,
  input  logic [QUARTERS-1:0][WORD_W-1:0]  sret_data,

  output logic [QUARTERS-1:0]              lret_valid,
  output logic [QUARTERS-1:0]              lret_xbar,
  output logic [QUARTERS-1:0]              lret_bank,
  output logic [QUARTERS-1:0][1:0]         lret_op,
  output logic [QUARTERS-1:0][ADDR_W-1:0]  lret_addr,
  output logic [QUARTERS-1:0][TAG_W-1:0]   lret_tag,
  output logic [QUARTERS-1:0][WORD_W-1:0]  lret_data,

  input  logic [QUARTERS-1:0]              lhold,
  output logic [QUARTERS-1:0]              hold
);

  // control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lret_valid <= '0;
      hold <= '0;
    end else begin
      lret_valid <= sret_valid;
      hold <= lhold;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    lret_xbar <= sret_xbar;
    lret_bank <= sret_bank;
    lret_op <= sret_op;
    lret_addr <= sret_addr;
    lret_tag <= sret_tag;
    lret_data <= sret_data;
  end

endmodule
