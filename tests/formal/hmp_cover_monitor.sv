module hmp_cover_monitor;

  localparam int COVERS = 12;

  string  name [COVERS] = '{"tail_granted[0]", "tail_granted[1]", "tag_changed", "region7_changed",
                           "region15_changed", "entry33_decides", "region7_early", "region15_early",
                           "region7_word7_waits", "region15_word7_waits", "write4_waits", "write8_waits"};
  longint first [COVERS] = '{default: -1};
  longint count [COVERS] = '{default: 0};
  longint cycle = 0;
  logic [COVERS-1:0] hit;

  // the mutated mask of 23 or 30 would complete before word 7 has returned
  logic region7_early;
  logic region15_early;

  assign region7_early = hmp_tb.dut.u_conditions.region7_changed
                         && (hmp_tb.dut.u_level.u_sequencer.g_finish[3].g_region4[7].next | 8'h80) == 8'hff;
  assign region15_early = hmp_tb.dut.u_conditions.region15_changed
                          && (hmp_tb.dut.u_level.u_sequencer.g_finish[3].g_region4[15].next | 8'h80) == 8'hff;

  // words 0 to 6 have returned and the add of word 7 waits for room in its 8x8 pairing entry,
  // the one case in which a read-back of word 7 could be chosen before its add
  logic word7_waits;
  logic region7_word7_waits;
  logic region15_word7_waits;

  assign word7_waits = hmp_tb.dut.u_level.fine_ready[31] && hmp_tb.dut.u_level.fine_add[31]
                       && !hmp_tb.dut.u_level.g_fine_allowed[31].coarse_room;
  assign region7_word7_waits = word7_waits && hmp_tb.dut.u_level.fine_region[31] == 4'd7
                               && hmp_tb.dut.u_level.u_sequencer.finished4[3][7] == 8'h7f;
  assign region15_word7_waits = word7_waits && hmp_tb.dut.u_level.fine_region[31] == 4'd15
                                && hmp_tb.dut.u_level.u_sequencer.finished4[3][15] == 8'h7f;

  assign hit = {|hmp_tb.dut.u_level.coarse_blocked, |hmp_tb.dut.u_level.fine_blocked,
                region15_word7_waits, region7_word7_waits, region15_early, region7_early,
                hmp_tb.dut.u_conditions.entry33_decides, hmp_tb.dut.u_conditions.region15_changed,
                hmp_tb.dut.u_conditions.region7_changed, hmp_tb.dut.u_conditions.tag_changed,
                hmp_tb.dut.u_conditions.tail_granted};

  always @(posedge hmp_tb.clk) begin
    if (hmp_tb.rst_n && hmp_tb.dut.u_level.local_rst_n)
      for (int i = 0; i < COVERS; i++)
        if (hit[i] === 1'b1) begin
          if (first[i] < 0)
            first[i] = cycle;
          count[i]++;
        end
    cycle++;
  end

  final
    for (int i = 0; i < COVERS; i++)
      if (first[i] < 0)
        $display("COVER %s not reached in %0d cycles", name[i], cycle);
      else
        $display("COVER %s reached at cycle %0d, in %0d cycles of %0d", name[i], first[i], count[i], cycle);

endmodule

bind hmp_tb hmp_cover_monitor u_cover_monitor ();
