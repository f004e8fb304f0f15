module hmp_formatter
  import hmp_pkg::*;
#(
  parameter int BLOCKS = 4,
  localparam int BLOCK_W = $clog2(BLOCKS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                gate_test,

  input  logic [3:0]          head_present,
  input  logic [3:0]          head_valid,
  input  logic [BLOCK_W-1:0]  head_block [4],
  input  logic [15:0]         head_meta [4],
  input  logic [OUT_W-1:0]    share_beat [4],
  output logic [3:0]          start,
  output logic [BLOCK_W-1:0]  start_block,
  output logic [3:0]          release_block,
  output logic [BLOCK_W-1:0]  active_block,
  output logic [1:0]          beat,
  input  logic [3:0]          fine_free [4],
  input  logic [3:0]          quarter_held,
  input  logic [3:0]          words_stopped,

  output logic                out_parity,

  output logic                capture,
  output logic [15:0]         capture_slot,
  output logic [4:0]          capture_pair,
  output logic [6:0]          capture_row,
  output logic                capture_parity,
  output logic                capture_last,
  output logic [OUT_W-1:0]    capture_data,

  output logic                pd_valid,
  input  logic                pd_ready,
  output logic [OUT_W-1:0]    pd_data,
  output logic [1:0]          pd_level,
  output logic [6:0]          pd_x,
  output logic [6:0]          pd_y,
  output logic                pd_last,
  output logic                pd_eof
);

  // active histogram
  logic        active;
  logic [3:0]  source;
  logic [1:0]  quarter;
  logic [15:0] meta;
  logic        odd_pair;
  logic        frame_end;
  logic        beat_free;
  logic        load;
  logic        next;

  // An odd 2x2 pair waits beat by beat for its 4x4 pairing entries.
  assign beat_free = !odd_pair | fine_free[quarter][beat];
  assign load = active & (!pd_valid | pd_ready) & beat_free;
  assign next = !active | (load & beat == 2'd3);
  assign release_block = (load & beat == 2'd3) ? source : 4'd0;

  // next histogram, round robin over quarters
  // While the quarters stream in step, 2x2 histograms go in strict quarter
  // turn. A quarter whose 2x2 head is still filling is waited for unless it is
  // held or its words have stopped, and only read-back may pass it meanwhile.
  logic [3:0] ready_quarter;
  logic [3:0] fine_head;
  logic [3:0] eligible;
  logic [1:0] pick;
  logic       found;
  logic [1:0] last_served;
  logic [1:0] turn;
  logic       awaited;

  for (genvar q = 0; q < 4; q++) begin : g_ready
    assign fine_head[q] = head_present[q] & (head_meta[q][15:14] == LEVEL_2X2);
    assign ready_quarter[q] = head_valid[q]
      & !(head_meta[q][15:14] == LEVEL_2X2 & head_meta[q][9] & !fine_free[q][0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaited <= 1'b0;
    end else begin
      awaited <= fine_head[turn] & !quarter_held[turn] & !words_stopped[turn];
    end
  end

  assign eligible = awaited ? ready_quarter & ~fine_head : ready_quarter;

  always_comb begin
    pick = last_served;
    found = 1'b0;
    if (ready_quarter[turn] && fine_head[turn]) begin
      pick = turn;
      found = 1'b1;
    end
    for (int n = 1; n <= 4; n++) begin
      if (!found && eligible[last_served + 2'(n)]) begin
        pick = last_served + 2'(n);
        found = 1'b1;
      end
    end
  end

  assign start = (next & found) ? 4'(1 << pick) : 4'd0;
  assign start_block = head_block[pick];

  // frame end: the last 8x8 histogram of every quarter has left
  logic [3:0]  quarter_done;
  logic [3:0]  done_next;
  logic [15:0] pick_meta;
  logic        ends_frame;

  assign pick_meta = head_meta[pick];

  always_comb begin
    done_next = quarter_done;
    if (pick_meta[15:14] == LEVEL_8X8 && pick_meta[0] && pick_meta[11:9] == 3'd7) begin
      done_next[pick] = 1'b1;
    end
  end

  assign ends_frame = &done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      source <= '0;
      quarter <= '0;
      meta <= '0;
      odd_pair <= 1'b0;
      active_block <= '0;
      beat <= '0;
      frame_end <= 1'b0;
      last_served <= 2'd3;
      turn <= 2'd0;
      quarter_done <= '0;
    end else begin
      if (load) begin
        beat <= beat + 2'd1;
      end
      if (next) begin
        active <= found;
        if (found) begin
          source <= 4'(1 << pick);
          quarter <= pick;
          meta <= pick_meta;
          odd_pair <= pick_meta[15:14] == LEVEL_2X2 && pick_meta[9];
          active_block <= start_block;
          frame_end <= ends_frame;
          quarter_done <= ends_frame ? 4'd0 : done_next;
          last_served <= pick;
          if (pick_meta[15:14] == LEVEL_2X2) begin
            turn <= pick + 2'd1;
          end
        end
      end
    end
  end

  // output beat, one-hot source from registers
  logic [18:0]      label_inverted;
  logic [OUT_W-1:0] beat_data;
  logic [6:0]       region_x;

  always_comb begin
    beat_data = '0;
    for (int q = 0; q < 4; q++) begin
      if (source[q]) begin
        beat_data = beat_data | share_beat[q];
      end
    end
  end

  always_comb begin
    case (meta[15:14])
      LEVEL_2X2: region_x = {quarter, meta[13:9]};
      LEVEL_4X4: region_x = {1'b0, quarter, meta[12:9]};
      default:   region_x = {2'd0, quarter, meta[11:9]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
      out_parity <= 1'b1;
      label_inverted <= '1;
      capture <= 1'b0;
    end else begin
      if (!pd_valid || pd_ready) begin
        pd_valid <= load;
      end
      if (pd_valid && pd_ready && pd_eof) begin
        out_parity <= !out_parity;
      end
      if (load) begin
        label_inverted <= ~{meta[15:14], region_x, meta[8:2], beat == 2'd3, frame_end & (beat == 2'd3)};
      end
      capture <= load & (meta[15:14] == LEVEL_2X2);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      capture_slot <= 16'(1 << {quarter, beat});
      capture_pair <= meta[13:9];
      capture_row <= meta[8:2];
      capture_parity <= meta[1];
      capture_last <= meta[0];
    end
  end

  // The beat and its label are kept inverted and pd_data has no clock gate,
  // so that the inverting output of each register drives its pin directly.
  logic [OUT_W-1:0] data_inverted;

  always_ff @(posedge clk) begin
    if (load) begin
      data_inverted <= ~beat_data;
    end
  end

  assign pd_data = ~data_inverted;
  assign {pd_level, pd_x, pd_y, pd_last, pd_eof} = ~label_inverted;

  // 2x2 beats for the 4x4 pairing, in a copy so that pd_data drives the pins alone.
  // pd_ready arrives late from outside and the gate is clocked early, so the gate
  // opens for a waiting 2x2 beat and load selects the data.
  logic capture_clk;

  hmp_clock_gate u_capture_gate (
    .clk(clk),
    .enable((active & beat_free & meta[15:14] == LEVEL_2X2) | ~rst_n),
    .test_mode(gate_test),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (load) begin
      capture_data <= beat_data;
    end
  end

endmodule
