module hmp_share
  import hmp_pkg::*;
#(
  parameter int BLOCKS = 4,
  parameter int WINDOW = 10,
  parameter int QUIET = 480,
  localparam int BLOCK_W = $clog2(BLOCKS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       gate_test,
  input  logic                       out_parity,
  input  logic                       write_blocked,

  input  logic                       local_valid,
  input  logic [4:0]                 local_pair,
  input  logic [2:0]                 local_word,
  input  logic [6:0]                 local_row,
  input  logic                       local_parity,
  input  logic                       local_last,
  input  logic [WORD_W-1:0]          local_data,

  input  logic                       read_valid,
  input  logic [BLOCK_W-1:0]         read_block,
  input  logic [2:0]                 read_word,
  input  logic [2:0]                 read_bank,
  input  logic [WORD_W-1:0]          read_data,

  input  logic                       alloc_request,
  input  logic [15:0]                alloc_meta,
  input  logic [ADDR_W-1:0]          alloc_addr,
  input  logic [2:0]                 alloc_base,
  output logic                       alloc_grant,

  output logic [7:0]                 pending [BLOCKS],
  output logic [ADDR_W-1:0]          block_addr [BLOCKS],
  output logic [2:0]                 block_base [BLOCKS],
  output logic [7:0]                 oldest_pending,
  output logic [BLOCK_W-1:0]         oldest_block,
  input  logic                       issue_valid,
  input  logic [BLOCK_W-1:0]         issue_block,
  input  logic [7:0]                 issue_bank,

  output logic                       done_valid,
  output logic [15:0]                done_meta,

  output logic                       head_present,
  output logic                       head_valid,
  output logic [BLOCK_W-1:0]         head_block,
  output logic [15:0]                head_meta,
  input  logic                       start,
  input  logic [BLOCK_W-1:0]         start_block,
  input  logic                       release_block,
  input  logic [BLOCK_W-1:0]         active_block,
  input  logic [1:0]                 beat,
  output logic [OUT_W-1:0]           beat_data,

  output logic                       words_stopped,
  output logic                       hold_request
);

  // checks start at the first reset, so that a random start state is not judged
  bit checks_on = 1'b0;

  // block state; meta is level, x, y, parity, last
  logic [BLOCKS-1:0] used;
  logic [BLOCKS-1:0] readback;
  logic [BLOCKS-1:0] started;
  logic [7:0]        present [BLOCKS];
  logic [15:0]       meta [BLOCKS];
  logic [BLOCKS-1:0] older [BLOCKS];
  logic [BLOCKS-1:0] complete;
  logic [BLOCKS-1:0] current;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_state
    assign complete[b] = present[b] == 8'hff;
    assign current[b] = used[b] & (meta[b][1] == out_parity);
  end

  // first free block
  logic [BLOCK_W-1:0] free_block;
  logic               any_free;
  logic [BLOCK_W:0]   free_count;

  always_comb begin
    free_block = '0;
    any_free = 1'b0;
    free_count = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (!used[b]) begin
        free_block = BLOCK_W'(b);
        any_free = 1'b1;
        free_count = free_count + 1'b1;
      end
    end
  end

  // local word: its open 2x2 block or a new one
  logic [BLOCKS-1:0]  match;
  logic               open_new;
  logic [BLOCK_W-1:0] local_block;

  always_comb begin
    local_block = free_block;
    for (int b = 0; b < BLOCKS; b++) begin
      match[b] = used[b] & !readback[b] & !complete[b] & (meta[b][13:9] == local_pair);
      if (match[b]) begin
        local_block = BLOCK_W'(b);
      end
    end
  end

  assign open_new = local_valid & (match == '0);

  // A read-back word that meets a local word is dropped and its bank is marked
  // for another read, because the share has one write port.
  logic retry;
  logic read_write;

  assign retry = read_valid & local_valid;
  assign read_write = read_valid & !retry;

  // read-back allocation, never in a running 2x2 row unless a write waits
  // A row whose words have stopped for a while also lets read-back in, as far
  // as the room for returns on their way allows, so that finished regions
  // never wait for input.
  logic       stream_open;
  logic [5:0] idle_time;
  logic       stream_idle;
  logic [6:0] room;
  logic [6:0] need;

  assign stream_idle = idle_time == 6'd63;
  assign words_stopped = idle_time[5:4] != 2'd0;
  assign alloc_grant = alloc_request & !open_new & any_free
    & (!stream_open | write_blocked | (stream_idle & room >= need + 7'd8));

  always_ff @(posedge clk) begin
    if (!rst_n || local_valid) begin
      idle_time <= '0;
    end else if (!stream_idle) begin
      idle_time <= idle_time + 6'd1;
    end
  end

  // writes
  logic [7:0] write [BLOCKS];

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      write[b] = '0;
      if (local_valid && local_block == BLOCK_W'(b)) begin
        write[b][local_word] = 1'b1;
      end
      if (read_write && read_block == BLOCK_W'(b)) begin
        write[b][read_word] = 1'b1;
      end
    end
  end

  // finished read-back
  logic [BLOCKS-1:0] finishing;

  always_comb begin
    done_valid = 1'b0;
    done_meta = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      finishing[b] = readback[b] & !complete[b] & ((present[b] | write[b]) == 8'hff);
      if (finishing[b]) begin
        done_valid = 1'b1;
        done_meta = meta[b];
      end
    end
  end

  logic [BLOCKS-1:0] closing;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_closing
    assign closing[b] = used[b] & !readback[b] & (meta[b][13:9] == 5'd31) & !complete[b]
      & ((present[b] | write[b]) == 8'hff);
  end

  // After the last pair of a row the next row of words is at least an even row
  // away, about 500 cycles. Read-back may fill the share in that time, and the
  // room rule only applies again when that gap is nearly over. QUIET leaves 16
  // or more cycles for the hold to reach the slice. It must not be lower,
  // because in step the read-back after rows 8m+7 takes about 470 cycles and
  // an earlier room check raises the hold.
  logic [8:0] quiet_time;
  logic       quiet_end;

  assign quiet_end = quiet_time == 9'(QUIET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= 1'b0;
      quiet_time <= 9'(QUIET);
    end else if (open_new) begin
      stream_open <= 1'b1;
    end else if (closing != '0) begin
      stream_open <= 1'b0;
      quiet_time <= '0;
    end else if (!stream_open && !quiet_end) begin
      quiet_time <= quiet_time + 9'd1;
    end
  end

  // block registers
  logic [BLOCK_W-1:0] newest;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_block
    logic fresh_local;
    logic fresh_read;

    assign fresh_local = open_new & (free_block == BLOCK_W'(b));
    assign fresh_read = alloc_grant & (free_block == BLOCK_W'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        used[b] <= 1'b0;
        readback[b] <= 1'b0;
        started[b] <= 1'b0;
        present[b] <= '0;
        pending[b] <= '0;
        older[b] <= '0;
      end else begin
        if (fresh_local || fresh_read) begin
          used[b] <= 1'b1;
          readback[b] <= fresh_read;
          started[b] <= 1'b0;
          present[b] <= write[b];
          pending[b] <= fresh_read ? 8'hff : 8'h00;
          older[b] <= '0;
        end else begin
          if (release_block && active_block == BLOCK_W'(b)) begin
            used[b] <= 1'b0;
          end
          if (start && start_block == BLOCK_W'(b)) begin
            started[b] <= 1'b1;
          end
          present[b] <= present[b] | write[b];
          pending[b] <= (pending[b] & ~((issue_valid && issue_block == BLOCK_W'(b)) ? issue_bank : 8'h00))
            | ((retry && read_block == BLOCK_W'(b)) ? 8'(1 << read_bank) : 8'h00);
          for (int o = 0; o < BLOCKS; o++) begin
            if ((open_new || alloc_grant) && free_block == BLOCK_W'(o) && o != b) begin
              older[b][o] <= used[b];
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fresh_local) begin
        meta[b] <= {LEVEL_2X2, local_pair, local_row, local_parity, local_last};
      end else if (fresh_read) begin
        meta[b] <= alloc_meta;
        block_addr[b] <= alloc_addr;
        block_base[b] <= alloc_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (open_new) begin
      newest <= free_block;
    end
  end

  // word store
  logic [WORD_W-1:0] write_data;
  logic [WORD_W-1:0] word_data [BLOCKS][8];

  assign write_data = local_valid ? local_data : read_data;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_store
    for (genvar k = 0; k < 8; k++) begin : g_word
      logic              word_clk;
      logic [WORD_W-1:0] stored;

      hmp_clock_gate u_gate (
        .clk(clk),
        .enable(write[b][k] | ~rst_n),
        .test_mode(gate_test),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= write_data;
      end

      assign word_data[b][k] = stored;
    end
  end

  // oldest block of the output frame, or the oldest read-back while a merge
  // write waits for its slot
  logic [BLOCKS-1:0] waiting;
  logic [BLOCKS-1:0] waiting_read;
  logic [BLOCKS-1:0] first;
  logic [BLOCKS-1:0] first_read;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_waiting
    assign waiting[b] = current[b] & !started[b];
    assign waiting_read[b] = waiting[b] & readback[b];
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      first[b] = waiting[b];
      first_read[b] = waiting_read[b];
      for (int o = 0; o < BLOCKS; o++) begin
        if (o != b && older[o][b]) begin
          first[b] = first[b] & !waiting[o];
          first_read[b] = first_read[b] & !waiting_read[o];
        end
      end
    end
  end

  // oldest read-back block with words still to request
  logic [BLOCKS-1:0] reading;
  logic [BLOCKS-1:0] first_reading;

  for (genvar b = 0; b < BLOCKS; b++) begin : g_reading
    assign reading[b] = pending[b] != 8'd0;
  end

  always_comb begin
    oldest_pending = '0;
    oldest_block = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      first_reading[b] = reading[b];
      for (int o = 0; o < BLOCKS; o++) begin
        if (o != b && older[o][b]) begin
          first_reading[b] = first_reading[b] & !reading[o];
        end
      end
      if (first_reading[b]) begin
        oldest_pending = pending[b];
        oldest_block = BLOCK_W'(b);
      end
    end
  end

  logic [BLOCKS-1:0] chosen;

  // read-back also passes a 2x2 block that still waits for words
  logic head_waits;

  assign head_waits = (first & ~complete & ~readback) != '0;
  assign chosen = ((write_blocked || head_waits) && first_read != '0) ? first_read : first;

  assign head_present = chosen != '0;

  always_comb begin
    head_valid = 1'b0;
    head_block = '0;
    head_meta = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (chosen[b]) begin
        head_valid = complete[b];
        head_block = BLOCK_W'(b);
        head_meta = meta[b];
      end
    end
  end

  // beat of the active block, one-hot select from registers
  always_comb begin
    beat_data = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int j = 0; j < 4; j++) begin
        if (active_block == BLOCK_W'(b) && beat == 2'(j)) begin
          beat_data = beat_data | {word_data[b][2*j + 1], word_data[b][2*j]};
        end
      end
    end
  end

  // hold
  // Room counts the slots past the last word of the newest 2x2 block and the
  // free blocks. An incomplete head never raises the hold, because its missing
  // word may sit in the held slice's local queue. A block of the next frame
  // holds the quarter, so that it cannot crowd out this frame's read-back.
  logic [3:0] open_room;
  logic       head_open;
  logic       next_frame;

  always_comb begin
    open_room = '0;
    if (used[newest] && !readback[newest] && !complete[newest]) begin
      for (int k = 0; k < 8; k++) begin
        if (present[newest][k]) begin
          open_room = 4'(7 - k);
        end
      end
    end
  end

  assign room = {free_count, 3'd0} + 7'(open_room);
  assign need = 7'(WINDOW) + (write_blocked ? 7'd8 : 7'd0);

  always_comb begin
    head_open = 1'b0;
    next_frame = 1'b0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (first[b] && !readback[b] && !complete[b]) begin
        head_open = 1'b1;
      end
      if (used[b] && meta[b][1] != out_parity) begin
        next_frame = 1'b1;
      end
    end
  end

  assign hold_request = ((room < need) & !head_open & (stream_open | quiet_end)) | next_frame;

  // share checks
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(open_new && !any_free))
        else $error("share overflow: no block for pair %0d", local_pair);
      assert ($countones(match) <= 1)
        else $error("share: pair %0d open in two blocks", local_pair);
      for (int b = 0; b < BLOCKS; b++) begin
        assert (!(local_valid && match[b] && present[b][local_word]))
          else $error("share overflow: pair %0d word %0d", local_pair, local_word);
        assert (!(read_write && read_block == BLOCK_W'(b) && (!readback[b] || present[b][read_word])))
          else $error("share: read-back word %0d into block %0d", read_word, b);
        assert (!(release_block && active_block == BLOCK_W'(b) && !used[b]))
          else $error("share: release of a free block");
      end
    end
  end

  always @(posedge clk) if (rst_n === 1'b0) checks_on <= 1'b1;

endmodule
