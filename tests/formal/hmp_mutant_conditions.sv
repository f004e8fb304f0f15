module hmp_mutant_conditions
  import hmp_pkg::*;
(
  input  logic       clk,
  input  logic       top_rst_n,
  input  logic       level_rst_n,

  input  logic [1:0] tail_valid,
  input  logic [1:0] grant,

  input  logic       port1_valid,
  input  logic       port1_advance,
  input  logic       port1_tag3,

  input  logic [3:0] fine_return,
  input  logic [1:0] return_quarter [4],
  input  logic [3:0] return_region [4],
  input  logic [2:0] return_word [4],
  input  logic       region7_arrive7,
  input  logic       region7_finished7,
  input  logic       region15_finished7,

  input  logic       entry33_ready,
  input  logic       entry33_flag,
  input  logic [7:0] fine_blocked,
  input  logic [15:0] coarse_blocked,

  output logic [1:0] tail_granted,
  output logic       tag_changed,
  output logic       region7_changed,
  output logic       region15_changed,
  output logic       entry33_decides
);

  // mutant 2: a queue tail that stands while its port is granted
  assign tail_granted = {2{top_rst_n}} & tail_valid & grant;

  // mutant 10: after an edge without advance the held tag has bit 3 cleared, which is seen
  // only while port 1 keeps a valid request
  logic held = 1'b0;

  always_ff @(posedge clk) begin
    held <= !port1_advance;
  end

  assign tag_changed = port1_valid && held && port1_tag3;

  // mutant 23: port 3 brings quarter 3, 4x4 region 7, while bit 7 is clear both in this
  // cycle's arrivals and in the finished mask
  assign region7_changed = level_rst_n && fine_return[3] && return_quarter[3] == 2'd3 && return_region[3] == 4'd7
                           && !region7_arrive7 && !region7_finished7;

  // mutant 30: port 1 brings quarter 3, 4x4 region 15, while no other port brings its word 7
  // and bit 7 of the finished mask is clear
  logic [3:0] region15_arrives;
  logic [3:0] region15_word7;

  for (genvar s = 0; s < 4; s++) begin : g_region15
    assign region15_arrives[s] = fine_return[s] && return_quarter[s] == 2'd3 && return_region[s] == 4'd15;
    assign region15_word7[s] = region15_arrives[s] && return_word[s] == 3'd7;
  end

  assign region15_changed = level_rst_n && region15_arrives[1] && !region15_word7[0] && !region15_word7[2]
                            && !region15_word7[3] && !region15_finished7;

  // mutant 29: 8x8 entry 33 (quarter 2, set 0, word 1) is ready while its slot is unread and
  // nothing else blocks quarter 2, so the inverted term alone sets quarter_blocked[2]
  assign entry33_decides = level_rst_n && entry33_ready && entry33_flag && fine_blocked == 8'd0
                           && (coarse_blocked & ~16'h0002) == 16'd0;

endmodule

bind hmp_top hmp_mutant_conditions u_conditions (
  .clk(clk),
  .top_rst_n(local_rst_n),
  .level_rst_n(u_level.local_rst_n),
  .tail_valid(u_request_xbar.tail_valid),
  .grant(u_request_xbar.grant),
  .port1_valid(u_level.u_picker.req_valid[1]),
  .port1_advance(u_level.u_picker.advance[1]),
  .port1_tag3(u_level.u_picker.req_tag[1][3]),
  .fine_return(u_level.fine_return),
  .return_quarter(u_level.return_quarter),
  .return_region(u_level.return_region),
  .return_word(u_level.return_word),
  .region7_arrive7(u_level.u_sequencer.g_finish[3].g_region4[7].arrive[7]),
  .region7_finished7(u_level.u_sequencer.finished4[3][7][7]),
  .region15_finished7(u_level.u_sequencer.finished4[3][15][7]),
  .entry33_ready(u_level.coarse_ready[33]),
  .entry33_flag(u_level.g_coarse_allowed[33].coarse_flag),
  .fine_blocked(u_level.fine_blocked[23:16]),
  .coarse_blocked(u_level.coarse_blocked[47:32]),
  .tail_granted(),
  .tag_changed(),
  .region7_changed(),
  .region15_changed(),
  .entry33_decides()
);
