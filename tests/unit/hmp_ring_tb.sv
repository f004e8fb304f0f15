module hmp_ring_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hmp_pkg::*;

  localparam int UPDATES = 300;

  // clocks at a drifting phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  ring_half;

  always #0.5 clk = ~clk;

  initial begin
    ring_half = 5.0 + 0.001 * $urandom_range(1, 97);
    #(0.001 * $urandom_range(0, 9999));
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // ring host
  logic cfg_in = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_out;

  // core side
  logic local_rst_n;
  logic level_pd_valid = 1'b0;
  logic pd_valid;
  logic pd_ready = 1'b0;
  logic pd_eof = 1'b0;
  logic [QUARTERS-1:0] stat_frame = '0;
  logic [QUARTERS-1:0] stat_sof_err = '0;
  logic [QUARTERS-1:0][ROWS_CODE_W-1:0] ctl_rows;
  logic request;
  logic [ROWS_CODE_W-1:0] shadow;
  logic ack;
  logic [15:0] status_frames;
  logic [QUARTERS-1:0] status_sof_err;

  hmp_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .partition_rst_n(),
    .local_rst_n(local_rst_n),
    .slice_fe_ready('0),
    .fe_ready(),
    .level_pd_valid(level_pd_valid),
    .pd_valid(pd_valid)
  );

  hmp_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .request(request),
    .shadow(shadow),
    .ack(ack),
    .status_frames(status_frames),
    .status_sof_err(status_sof_err)
  );

  hmp_config u_config (
    .clk(clk),
    .reset_n(local_rst_n),
    .request(request),
    .shadow(shadow),
    .ack(ack),
    .status_frames(status_frames),
    .status_sof_err(status_sof_err),
    .stat_frame(stat_frame),
    .stat_sof_err(stat_sof_err),
    .ctl_rows(ctl_rows),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_eof(pd_eof)
  );

  int errors = 0;

  // status traffic: frame ends and framing errors
  always @(negedge clk) begin
    level_pd_valid <= ($urandom_range(0, 3) != 0);
    pd_ready <= ($urandom_range(0, 3) != 0);
    pd_eof <= ($urandom_range(0, 5) == 0);
    stat_sof_err <= ($urandom_range(0, 999) == 0) ? QUARTERS'(1 << $urandom_range(0, 3)) : '0;
  end

  // reference status and the capture seen at the core
  logic [15:0] frames_model = '0;
  logic [QUARTERS-1:0] sof_err_model = '0;
  logic [19:0] captured;
  realtime capture_time;
  realtime copy_time;
  int accepted = 0;

  always @(posedge ring_clk) begin
    if (u_ring.update) begin
      accepted++;
    end
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      frames_model <= '0;
      sof_err_model <= '0;
    end else begin
      if (pd_valid && pd_ready && pd_eof) begin
        frames_model <= frames_model + 1'b1;
      end
      sof_err_model <= sof_err_model | stat_sof_err;
      if (u_config.copy) begin
        copy_time = $realtime;
      end
      if (u_config.copy && !u_config.status_held) begin
        captured = {sof_err_model, frames_model};
        capture_time = $realtime;
      end
    end
  end

  // ports never accept while the core reset is asserted
  logic reset_seen;

  always @(negedge clk) begin
    reset_seen <= !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && !rst_n && pd_valid) begin
      $error("pd_valid high while rst_n is low");
      errors++;
    end
  end

  // the shadow changes only at an accepted update
  logic [ROWS_CODE_W-1:0] shadow_before;
  logic update_given;

  always @(posedge ring_clk) begin
    #0.01;
    if (shadow !== shadow_before && !update_given) begin
      $error("shadow changed without an update");
      errors++;
    end
    shadow_before = shadow;
  end

  // the configuration changes only to the shadow or to its reset value
  logic [ROWS_CODE_W-1:0] rows_code_before;

  always @(posedge clk) begin
    #0.01;
    if (u_config.rows_code !== rows_code_before && u_config.rows_code !== shadow
        && u_config.rows_code !== ROWS_CODE_RESET) begin
      $error("configuration took %0d, shadow %0d", u_config.rows_code, shadow);
      errors++;
    end
    rows_code_before = u_config.rows_code;
  end

  // host tasks
  task automatic ring_edges(input int count);
    repeat (count) @(posedge ring_clk);
    #1;
  endtask

  // an update given with the shift is ignored
  task automatic shift_word(input logic [31:0] word, output logic [31:0] read);
    int previous;
    previous = accepted;
    cfg_update = ($urandom_range(0, 3) == 0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      read[bit_index] = cfg_out;
      cfg_in = word[bit_index];
      cfg_shift = 1'b1;
      ring_edges(1);
    end
    cfg_shift = 1'b0;
    cfg_update = 1'b0;
    if (accepted != previous) begin
      $error("update accepted during a shift");
      errors++;
    end
  endtask

  task automatic update();
    cfg_update = 1'b1;
    update_given = 1'b1;
    ring_edges(1);
    cfg_update = 1'b0;
    update_given = 1'b0;
  endtask

  task automatic check_config(input logic [ROWS_CODE_W-1:0] code, input string where);
    if (u_config.rows_code !== code) begin
      $error("%s: configuration %0d, expected %0d", where, u_config.rows_code, code);
      errors++;
    end
  endtask

  // full write, update and read back
  task automatic clean_update(input string where, input bit expect_cleared);
    logic [31:0] word;
    logic [31:0] read;
    realtime update_time;
    int accepted_before;
    word = $urandom;
    shift_word(word, read);
    if (expect_cleared && read !== '0) begin
      $error("%s: ring not cleared by its reset, read %h", where, read);
      errors++;
    end
    update_time = $realtime;
    accepted_before = accepted;
    update();
    // the handshake stays busy for at least five ring edges
    if ($urandom_range(0, 1) == 0) begin
      ring_edges($urandom_range(0, 4));
      update();
    end
    ring_edges(8);
    if (accepted != accepted_before + 1) begin
      $error("%s: %0d updates accepted", where, accepted - accepted_before);
      errors++;
    end
    check_config(word[4:0], where);
    shift_word($urandom, read);
    if (read[7:0] !== word[7:0] || read[31:28] !== 4'b0000 || read[27:8] !== captured
        || capture_time < update_time) begin
      $error("%s: read %h after writing %h, capture %h", where, read, word, captured);
      errors++;
    end
  endtask

  // handshake phase as the reset is asserted
  int phase_seen [3][16];

  function automatic int phase();
    return {request, u_config.request_sync, ack, u_ring.ack_sync};
  endfunction

  // one update hit by a reset
  task automatic reset_case(input int kind);
    logic [31:0] word;
    logic [31:0] read;
    logic [ROWS_CODE_W-1:0] previous;
    realtime update_time;
    bit copied;
    word = $urandom;
    shift_word(word, read);
    previous = u_config.rows_code;
    update_time = $realtime;
    update();
    #(0.001 * $urandom_range(0, 45000));
    phase_seen[kind][phase()]++;
    copied = copy_time > update_time;
    if (kind != 1) begin
      rst_n = 1'b0;
    end
    if (kind != 0) begin
      ring_rst_n = 1'b0;
    end
    fork
      if (kind != 1) begin
        repeat ($urandom_range(16, 40)) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      if (kind != 0) begin
        repeat ($urandom_range(4, 8)) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    // the first shift may come on the third ring edge after release
    ring_edges(2);
    ring_edges(8);
    if (shadow !== word[4:0]) begin
      $error("reset %0d: shadow %0d, written %0d", kind, shadow, word[4:0]);
      errors++;
    end
    case (kind)
      0: begin
        if (!copied || u_config.rows_code !== ROWS_CODE_RESET) begin
          check_config(word[4:0], "core reset");
        end
      end
      1: begin
        if (copied || u_config.rows_code !== previous) begin
          check_config(word[4:0], "ring reset");
        end
      end
      default: begin
        if (u_config.rows_code !== ROWS_CODE_RESET) begin
          check_config(word[4:0], "both resets");
        end
      end
    endcase
    clean_update($sformatf("after reset %0d", kind), kind != 0);
  endtask

  // first shift after a ring reset
  task automatic first_shift_check();
    logic [31:0] read;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_edges(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    cfg_shift = 1'b1;
    cfg_in = 1'b1;
    ring_edges(3);
    cfg_in = 1'b0;
    ring_edges(1);
    cfg_shift = 1'b0;
    shift_word('0, read);
    if (read !== 32'h4000_0000) begin
      $error("first shifts after ring reset: read %h, expected %h", read, 32'h4000_0000);
      errors++;
    end
  endtask

  // frame configurations: lanes start each frame in turn
  logic [ROWS_CODE_W-1:0] rows_code_1;
  logic [ROWS_CODE_W-1:0] rows_code_2;

  always @(posedge clk) begin
    rows_code_1 <= u_config.rows_code;
    rows_code_2 <= rows_code_1;
  end

  task automatic frame_check();
    logic [ROWS_CODE_W-1:0] expected [2];
    for (int frame = 0; frame < 40; frame++) begin
      logic parity;
      int leader;
      parity = ~stat_frame[0];
      leader = $urandom_range(0, 3);
      // the leader starts its frame close to a configuration copy
      fork
        clean_update("frame", 1'b0);
      join_none
      @(posedge clk iff u_config.copy);
      repeat ($urandom_range(1, 4)) @(negedge clk);
      // its first beat was accepted one edge before the toggle
      expected[parity] = rows_code_2;
      stat_frame[leader] = parity;
      for (int slice = 0; slice < QUARTERS; slice++) begin
        if (slice != leader) begin
          repeat ($urandom_range(0, 60)) @(negedge clk);
          stat_frame[slice] = parity;
        end
      end
      repeat (10) @(negedge clk);
      for (int slice = 0; slice < QUARTERS; slice++) begin
        if (ctl_rows[slice] !== expected[parity]) begin
          $error("frame %0d slice %0d: rows %0d, expected %0d", frame, slice, ctl_rows[slice], expected[parity]);
          errors++;
        end
      end
      wait fork;
    end
  endtask

  initial begin
    shadow_before = 'x;
    rows_code_before = 'x;
    update_given = 1'b0;
    #3;
    rst_n = 1'b1;
    ring_edges(1);
    ring_rst_n = 1'b1;
    ring_edges(3);
    check_config(ROWS_CODE_RESET, "reset value");
    first_shift_check();
    clean_update("first", 1'b1);

    for (int count = 0; count < UPDATES; count++) begin
      int kind;
      kind = $urandom_range(0, 3);
      if (kind == 3) begin
        clean_update("plain", 1'b0);
      end else begin
        reset_case(kind);
      end
    end

    frame_check();

    for (int kind = 0; kind < 3; kind++) begin
      int phases;
      phases = 0;
      for (int value = 0; value < 16; value++) begin
        phases += (phase_seen[kind][value] != 0);
      end
      $display("reset kind %0d hit %0d handshake states", kind, phases);
      if (phases < 4) begin
        $error("reset kind %0d reached too few handshake states", kind);
        errors++;
      end
    end
    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
