module hmp_reset_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF = 0.5;
  localparam real SETUP_WINDOW = 0.030;
  localparam int FRAME_ROWS = 8;
  localparam int ROW_BEATS = 512;
  localparam int OLD_CODE = 7;
  localparam int NEW_CODE = 8;
  localparam int MAX_ERRORS = 10;

  // run options
  string test_name = "ring";
  int seed = 1;
  real ring_half = 5.0;
  real ring_start = 2.2;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_sample = 1'b0;
  logic ring_sample = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ring
  logic cfg_in = 1'b0;
  logic cfg_shift = 1'b0;
  logic cfg_update = 1'b0;
  logic cfg_out;

  // lanes
  logic [3:0] fe_valid = '0;
  logic [3:0] fe_ready;
  logic [3:0] fe_sof = '0;
  logic [127:0] fe_data = {8{16'd5}};

  // peak detector
  logic pd_valid;
  logic pd_ready = 1'b1;
  logic [255:0] pd_data;
  logic [1:0] pd_level;
  logic [6:0] pd_x;
  logic [6:0] pd_y;
  logic pd_last;
  logic pd_eof;

  // passing bus and scan
  logic [287:0] depth_out;
  logic [23:0] scan_out;

  hmp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cfg_in(cfg_in),
    .cfg_shift(cfg_shift),
    .cfg_update(cfg_update),
    .cfg_out(cfg_out),
    .fe0_valid(fe_valid[0]),
    .fe0_ready(fe_ready[0]),
    .fe0_data(fe_data),
    .fe0_offset(4'd0),
    .fe0_sof(fe_sof[0]),
    .fe1_valid(fe_valid[1]),
    .fe1_ready(fe_ready[1]),
    .fe1_data(fe_data),
    .fe1_offset(4'd1),
    .fe1_sof(fe_sof[1]),
    .fe2_valid(fe_valid[2]),
    .fe2_ready(fe_ready[2]),
    .fe2_data(fe_data),
    .fe2_offset(4'd2),
    .fe2_sof(fe_sof[2]),
    .fe3_valid(fe_valid[3]),
    .fe3_ready(fe_ready[3]),
    .fe3_data(fe_data),
    .fe3_offset(4'd3),
    .fe3_sof(fe_sof[3]),
    .pd_valid(pd_valid),
    .pd_ready(pd_ready),
    .pd_data(pd_data),
    .pd_level(pd_level),
    .pd_x(pd_x),
    .pd_y(pd_y),
    .pd_last(pd_last),
    .pd_eof(pd_eof),
    .depth_in(288'd0),
    .depth_out(depth_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
    .scan_out(scan_out)
  );

  // reports
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("WINDOW ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("WINDOW PASS");
    else
      $display("WINDOW FAIL: %0d errors", errors);
    $finish;
  endtask

  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // clocks, each with a sample strobe 1 ps before its rising edge, because the simulator may
  // run a bench process before or after the design at the edge itself
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF - 0.001);
      clk_sample = 1'b1;
      #0.001;
      clk_sample = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(ring_half);
      ring_clk = 1'b0;
      #(ring_half - 0.001);
      ring_sample = 1'b1;
      #0.001;
      ring_sample = 1'b0;
    end
  end

  // terms read by registers at each edge
  bit checking = 1'b0;

  always @(posedge ring_sample)
    if (checking && $isunknown({dut.u_ring.update, dut.u_ring.ring_reset_n, dut.u_ring.request}))
      fail($sformatf("the ring's registers read update %b, ring_reset_n %b and request %b", dut.u_ring.update,
                     dut.u_ring.ring_reset_n, dut.u_ring.request));

  // the port's valid may be unknown in the window, where only the pd_eof register reads it
  always @(posedge clk_sample)
    if (checking && $isunknown({dut.u_config.frames, dut.u_config.eof_taken, dut.u_config.reset_n, dut.u_config.pd_ready,
                                dut.u_config.pd_eof}))
      fail($sformatf("the frame count reads frames %b, eof_taken %b and reset_n %b, and the pd_eof register pd_ready %b and pd_eof %b",
                     dut.u_config.frames, dut.u_config.eof_taken, dut.u_config.reset_n, dut.u_config.pd_ready,
                     dut.u_config.pd_eof));

  // every lane offers a beat in every cycle while it has beats left
  int beats_left [4] = '{default: 0};
  int lane_beat [4] = '{default: 0};
  int frame_beats = FRAME_ROWS * ROW_BEATS;

  always @(posedge clk_sample)
    for (int lane = 0; lane < 4; lane++)
      if (fe_valid[lane] === 1'b1 && fe_ready[lane] === 1'b1) begin
        beats_left[lane]--;
        lane_beat[lane] = (lane_beat[lane] + 1) % frame_beats;
      end

  always @(negedge clk)
    for (int lane = 0; lane < 4; lane++) begin
      fe_valid[lane] = beats_left[lane] > 0;
      fe_sof[lane] = beats_left[lane] > 0 && lane_beat[lane] == 0;
    end

  task automatic send_frame();
    @(negedge clk);
    beats_left = '{default: FRAME_ROWS * ROW_BEATS};
  endtask

  // with hold_eof, pd_ready falls when the last beat of a frame is offered, and the beat waits
  bit hold_eof = 1'b0;
  bit eof_held = 1'b0;
  int eof_count = 0;

  always @(negedge clk)
    if (hold_eof && !eof_held && pd_valid === 1'b1 && pd_eof === 1'b1) begin
      pd_ready = 1'b0;
      eof_held = 1'b1;
    end

  always @(posedge clk_sample)
    if (pd_valid === 1'b1 && pd_ready === 1'b1 && pd_eof === 1'b1)
      eof_count++;

  task automatic wait_eof(input int count);
    for (int cycle = 0; cycle < 20000 && eof_count < count && !eof_held; cycle++)
      @(posedge clk);
    if (eof_count < count && !eof_held)
      fail($sformatf("no pd_eof beat within 20000 cycles, %0d taken", eof_count));
  endtask

  // ring host, on falling ring_clk edges
  task automatic ring_exchange(input logic [31:0] word, output logic [31:0] read);
    for (int index = 0; index < 32; index++) begin
      @(negedge ring_clk);
      read[index] = cfg_out;
      cfg_shift = 1'b1;
      cfg_in = word[index];
    end
    @(negedge ring_clk);
    cfg_shift = 1'b0;
    cfg_in = 1'b0;
  endtask

  function automatic logic [31:0] config_word(input int code);
    logic [31:0] word;
    word = random32();
    word[7:0] = {3'b000, 5'(code)};
    return word;
  endfunction

  task automatic ring_update();
    @(negedge ring_clk);
    cfg_update = 1'b1;
    @(negedge ring_clk);
    cfg_update = 1'b0;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic write_config(input int code);
    logic [31:0] read;
    ring_exchange(config_word(code), read);
    ring_update();
  endtask

  task automatic read_frames(input int count);
    logic [31:0] word;
    logic [31:0] read;
    word = config_word(0);
    ring_exchange(word, read);
    ring_update();
    ring_exchange(word, read);
    if (read[23:0] !== {16'(count), word[7:0]})
      fail($sformatf("status read %h, expected %0d frames completed and configuration byte %h", read, count, word[7:0]));
  endtask

  // resets
  task automatic power_up();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clocks_on = 1'b1;
    fork
      begin
        repeat (16) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (5) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (3) @(posedge ring_clk);
    checking = 1'b1;
  endtask

  // ring_rst_n falls inside the setup window of the update edge, which is modelled as an unknown
  // synchronizer output around that edge. A retiming stage after the synchronizer samples the
  // unknown and may go metastable, so it is set to resolve just after the edge, as it would
  // settle within the cycle
  task automatic ring_window(input bit resolve);
    logic [31:0] read;
    real update_edge;
    bit sampled_unknown;

    write_config(OLD_CODE);
    if (dut.u_config.rows_code !== 5'(OLD_CODE))
      fail($sformatf("configuration %0d after an update of %0d", dut.u_config.rows_code, OLD_CODE));
    ring_exchange(config_word(NEW_CODE), read);

    @(negedge ring_clk);
    cfg_update = 1'b1;
    update_edge = $realtime + ring_half;
    #(ring_half - SETUP_WINDOW);
    ring_rst_n = 1'b0;
    force dut.u_ring.u_ring_reset_sync.q = 1'bx;
    #(2.0 * SETUP_WINDOW);
    force dut.u_ring.u_ring_reset_sync.q = 1'b0;
    release dut.u_ring.u_ring_reset_sync.q;
    sampled_unknown = $isunknown(dut.u_ring.ring_reset_n);
    if (sampled_unknown) begin
      force dut.u_ring.ring_reset_n = resolve;
      release dut.u_ring.ring_reset_n;
    end
    @(negedge ring_clk);
    cfg_update = 1'b0;

    // ring_rst_n low for its minimum length
    #(update_edge - SETUP_WINDOW + 8.0 * ring_half - $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    $display("ring_rst_n at the update edge, ring_reset_n %s: shadow %0d, configuration %0d",
             sampled_unknown ? $sformatf("unknown and resolved to %0d", resolve) : "known", dut.u_ring.shadow[4:0],
             dut.u_config.rows_code);
    // the update on the first edge after the fall is applied whole
    if (dut.u_ring.shadow !== 6'(NEW_CODE))
      fail($sformatf("shadow %b after ring_rst_n at the update edge, expected rows code %0d", dut.u_ring.shadow, NEW_CODE));
    if (dut.u_config.rows_code !== 5'(NEW_CODE))
      fail($sformatf("configuration %b after ring_rst_n at the update edge, expected %0d", dut.u_config.rows_code, NEW_CODE));

    fresh_update();
  endtask

  // after a ring reset the ring reads 0 and takes the next update whole
  task automatic fresh_update();
    logic [31:0] read;
    int code;
    ring_exchange(config_word(0), read);
    if (read !== 32'h0)
      fail($sformatf("ring read %h after ring_rst_n", read));
    code = 1 + int'(random32() % 6);
    write_config(code);
    if (dut.u_ring.shadow[4:0] !== 5'(code) || dut.u_config.rows_code !== 5'(code))
      fail($sformatf("shadow %b and configuration %b after an update of %0d", dut.u_ring.shadow, dut.u_config.rows_code, code));
  endtask

  // ring_rst_n falls inside the setup window of the edge after the update edge, while the
  // request waits for the acknowledge. The request register reads the synchronizer's unknown
  // output there, and is set to resolve just after the edge whatever value the simulator gave
  // it, because an if on an unknown condition takes its else branch and hides the unknown
  task automatic request_window(input bit request_resolve, input bit reset_resolve);
    logic [31:0] read;
    real update_edge;
    logic request_simulated;
    bit term_unknown;
    bit reset_unknown;

    write_config(OLD_CODE);
    ring_exchange(config_word(NEW_CODE), read);
    @(negedge ring_clk);
    cfg_update = 1'b1;
    update_edge = $realtime + ring_half;
    @(negedge ring_clk);
    cfg_update = 1'b0;
    if (dut.u_ring.request !== 1'b1)
      fail($sformatf("request %b after the update edge", dut.u_ring.request));

    #(update_edge + 2.0 * ring_half - SETUP_WINDOW - $realtime);
    ring_rst_n = 1'b0;
    force dut.u_ring.u_ring_reset_sync.q = 1'bx;
    #0.001;
    term_unknown = $isunknown(dut.u_ring.ring_reset_sync_n);
    #(2.0 * SETUP_WINDOW - 0.001);
    force dut.u_ring.u_ring_reset_sync.q = 1'b0;
    release dut.u_ring.u_ring_reset_sync.q;
    if (!term_unknown)
      fail("the ring reset synchronizer's output was known in the window");
    if ($isunknown({dut.u_ring.ring, dut.u_ring.shadow, dut.u_ring.ack_sync}))
      fail($sformatf("ring %h, shadow %b and ack_sync %b after ring_rst_n at the edge after the update edge", dut.u_ring.ring,
                     dut.u_ring.shadow, dut.u_ring.ack_sync));
    request_simulated = dut.u_ring.request;
    force dut.u_ring.request = request_resolve;
    release dut.u_ring.request;
    reset_unknown = $isunknown(dut.u_ring.ring_reset_n);
    if (reset_unknown) begin
      force dut.u_ring.ring_reset_n = reset_resolve;
      release dut.u_ring.ring_reset_n;
    end

    // the second edge after the fall
    @(posedge ring_clk);
    @(negedge ring_clk);
    if (dut.u_ring.request !== 1'b0)
      fail($sformatf("request %b after the second ring_clk edge after ring_rst_n fell", dut.u_ring.request));

    // ring_rst_n low for its minimum length
    #(update_edge + 2.0 * ring_half - SETUP_WINDOW + 8.0 * ring_half - $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    $display("ring_rst_n at the edge after the update edge, request %b and resolved to %0d, ring_reset_n %s: shadow %0d, configuration %0d",
             request_simulated, request_resolve,
             reset_unknown ? $sformatf("unknown and resolved to %0d", reset_resolve) : "known", dut.u_ring.shadow[4:0],
             dut.u_config.rows_code);
    if (dut.u_ring.shadow !== 6'(NEW_CODE))
      fail($sformatf("shadow %b after ring_rst_n at the edge after the update edge, expected rows code %0d", dut.u_ring.shadow,
                     NEW_CODE));
    if (dut.u_config.rows_code !== 5'(NEW_CODE))
      fail($sformatf("configuration %b after ring_rst_n at the edge after the update edge, expected %0d", dut.u_config.rows_code,
                     NEW_CODE));
    fresh_update();
  endtask

  // rst_n falls inside the setup window of the edge that takes the held pd_eof beat. The
  // distribution stage is a retiming stage too and is set to resolve in the same way. So is
  // the register that takes the beat for the count from the port's gated valid, which reads
  // that valid unknown, whatever value the simulator gave it
  task automatic core_window(input bit reset_resolve, input bit eof_resolve, input int completed);
    logic [15:0] frames;
    logic eof_simulated;
    logic eof_bit;
    bit reset_unknown;
    bit valid_unknown;

    write_config(0);
    hold_eof = 1'b1;
    eof_held = 1'b0;
    send_frame();
    wait_eof(completed + 1);
    if (!eof_held)
      fail("the pd_eof beat was not held");
    repeat (int'(random32() % 8)) @(posedge clk);
    frames = dut.u_config.frames;
    if (frames !== 16'(completed))
      fail($sformatf("frames completed %0d before the window, expected %0d", frames, completed));

    @(negedge clk);
    pd_ready = 1'b1;
    #(CLK_HALF - SETUP_WINDOW);
    rst_n = 1'b0;
    force dut.u_reset.u_reset_sync.q = 1'bx;
    #0.001;
    valid_unknown = $isunknown(dut.u_config.pd_valid);
    #(2.0 * SETUP_WINDOW - 0.001);
    force dut.u_reset.u_reset_sync.q = 1'b0;
    release dut.u_reset.u_reset_sync.q;
    reset_unknown = $isunknown(dut.u_reset.partition_rst_n);
    if (reset_unknown) begin
      force dut.u_reset.partition_rst_n = reset_resolve;
      release dut.u_reset.partition_rst_n;
    end
    if (!valid_unknown)
      fail("pd_valid at the frame count was known in the window");
    eof_simulated = dut.u_config.eof_taken;
    force dut.u_config.eof_taken = eof_resolve;
    release dut.u_config.eof_taken;
    eof_bit = dut.u_config.eof_taken;
    if ($isunknown(eof_bit))
      fail($sformatf("eof_taken %b after the window", eof_bit));

    // the count takes the beat on the next edge, before the reset clears it
    @(posedge clk);
    @(negedge clk);
    $display("rst_n at the pd_eof edge, partition_rst_n %s, eof_taken %s: frames completed %0d, %0d before",
             reset_unknown ? $sformatf("unknown and resolved to %0d", reset_resolve) : "known",
             $sformatf("%b and resolved to %0d", eof_simulated, eof_resolve),
             dut.u_config.frames, frames);
    if (dut.u_config.frames !== frames + 16'(eof_bit))
      fail($sformatf("frames completed %b after rst_n at the pd_eof edge, expected %0d", dut.u_config.frames,
                     frames + 16'(eof_bit)));
    hold_eof = 1'b0;
    eof_held = 1'b0;

    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // one frame after the reset, counted from zero
    eof_count = 0;
    write_config(0);
    send_frame();
    wait_eof(1);
    repeat (20) @(posedge clk);
    read_frames(1);
  endtask

  // histograms out, and the configuration from rst_n's release on
  int histograms = 0;
  int eof_histogram = 0;
  bit watch_config = 1'b0;
  logic [4:0] config_seen = 5'd31;

  always @(posedge clk_sample)
    if (pd_valid === 1'b1 && pd_ready === 1'b1 && pd_last === 1'b1) begin
      histograms++;
      if (pd_eof === 1'b1 && eof_histogram == 0)
        eof_histogram = histograms;
    end

  always @(posedge clk_sample)
    if (watch_config && dut.u_config.rows_code !== 5'd31) begin
      config_seen = dut.u_config.rows_code;
      fail($sformatf("configuration %b after both resets from a waiting request, expected the 256-row code 31",
                     config_seen));
      watch_config = 1'b0;
    end

  // power-up with an update waiting: the request and the ring logic's reset register at 1 and a
  // shadow of 8 or 16 rows, deposited over the unknown start before the clocks run. The first
  // ring_clk edge comes at the seed's phase after ring_rst_n falls
  task automatic powerup_window();
    logic [5:0] shadow;
    logic [31:0] read;
    real clocks_start;
    real ring_fall;
    real release_time;
    real edge_2;
    real second_edge;

    shadow = {1'(random32()), 4'b0000, 1'(random32())};
    force dut.u_ring.request = 1'b1;
    force dut.u_ring.ring_reset_n = 1'b1;
    force dut.u_ring.shadow = shadow;
    #0.001;
    release dut.u_ring.request;
    release dut.u_ring.ring_reset_n;
    release dut.u_ring.shadow;
    #0.001;
    if (dut.u_ring.request !== 1'b1 || dut.u_ring.ring_reset_n !== 1'b1 || dut.u_ring.shadow !== shadow)
      $fatal(1, "bench: the ring holds request %b, ring_reset_n %b and shadow %b after depositing 1, 1 and %b",
             dut.u_ring.request, dut.u_ring.ring_reset_n, dut.u_ring.shadow, shadow);
    clocks_start = $realtime;
    clocks_on = 1'b1;

    #(0.5 - $realtime);
    rst_n = 1'b0;
    #0.5;
    ring_rst_n = 1'b0;
    ring_fall = $realtime;
    second_edge = clocks_start + ring_start + 2.0 * ring_half;
    frame_beats = 256 * ROW_BEATS;
    fork
      begin
        #8.0;
        @(negedge clk);
        beats_left = '{default: 16 * ROW_BEATS};
      end
      begin
        #16.0;
        rst_n = 1'b1;
        release_time = $realtime;
        watch_config = 1'b1;
      end
      begin
        #(ring_fall + 8.0 * ring_half - $realtime);
        ring_rst_n = 1'b1;
        repeat (3) @(posedge ring_clk);
        checking = 1'b1;
      end
    join
    edge_2 = clocks_start + 2.0 * CLK_HALF * ($ceil((release_time - clocks_start) / (2.0 * CLK_HALF)) + 2.0);

    // the frame offered from inside the reset must not end after 8 or 16 rows
    for (int cycle = 0; cycle < 20000 && histograms < 84 * 16 && eof_histogram == 0; cycle++)
      @(posedge clk);
    ring_exchange(config_word(0), read);
    $display("power-up with request 1 and shadow %b, ring_clk edges %0.2f and %0.2f ns after ring_rst_n, the second %0.2f ns from clk edge 2 after release: configuration %0d, %s, ring read %h",
             shadow, second_edge - 2.0 * ring_half - ring_fall, second_edge - ring_fall, second_edge - edge_2, config_seen,
             eof_histogram > 0 ? $sformatf("pd_eof on histogram %0d", eof_histogram) :
             $sformatf("%0d histograms and no pd_eof", histograms), read);
    if (eof_histogram > 0)
      fail($sformatf("pd_eof on histogram %0d of the frame after both resets, shadow %b", eof_histogram, shadow));
    else if (histograms < 84 * 16)
      fail($sformatf("%0d histograms after 16 rows of the frame after both resets, expected %0d", histograms, 84 * 16));
    if (read !== 32'h0)
      fail($sformatf("ring read %h after both resets", read));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e3779b9);
    ring_half = 5.0 + 0.001 * real'(seed % 5);
    if (test_name == "powerup")
      ring_start = 1.1 + 0.001 * real'(random32() % 9800);
    else
      ring_start = 2.2 + 0.001 * real'(random32() % 5000);
    $display("test %s, seed %0d, ring_clk %0.3f ns", test_name, seed, 2.0 * ring_half);

    if (test_name != "powerup")
      power_up();
    case (test_name)
      "ring": begin
        ring_window(1'b0);
        ring_window(1'b1);
        request_window(1'b0, 1'b0);
        request_window(1'b1, 1'b1);
        request_window(1'b0, 1'b1);
        request_window(1'b1, 1'b0);
      end
      "core": begin
        core_window(1'b0, 1'b0, 0);
        core_window(1'b1, 1'b1, 1);
        core_window(1'b0, 1'b1, 1);
        core_window(1'b1, 1'b0, 1);
      end
      "powerup": powerup_window();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

  initial begin
    #2.0e5;
    fail("watchdog");
    finish_run();
  end

endmodule
