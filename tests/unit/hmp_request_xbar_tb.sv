module hmp_request_xbar_tb;

  import hmp_pkg::*;

  localparam int CYCLES = 40000;
  localparam int PORTS = 2;

  typedef struct packed {
    logic [2:0]        bank;
    logic [1:0]        op;
    logic [ADDR_W-1:0] addr;
    logic [TAG_W-1:0]  tag;
    logic [WORD_W-1:0] data;
  } request_t;

  typedef struct {
    request_t request;
    int       arrival;
  } entry_t;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #500 clk = ~clk;

  logic [PORTS-1:0] lreq_valid;
  logic [PORTS-1:0] lreq_ready;
  request_t [PORTS-1:0] lreq;

  logic [QUARTERS-1:0]             sreq_valid;
  logic [QUARTERS-1:0]             sreq_bank;
  logic [QUARTERS-1:0][1:0]        sreq_op;
  logic [QUARTERS-1:0][ADDR_W-1:0] sreq_addr;
  logic [QUARTERS-1:0][TAG_W-1:0]  sreq_tag;
  logic [QUARTERS-1:0][WORD_W-1:0] sreq_data;

  hmp_request_xbar u_dut (
    .clk(clk),
    .reset_n(reset_n),
    .lreq0_valid(lreq_valid[0]),
    .lreq0_ready(lreq_ready[0]),
    .lreq0_bank(lreq[0].bank),
    .lreq0_op(lreq[0].op),
    .lreq0_addr(lreq[0].addr),
    .lreq0_tag(lreq[0].tag),
    .lreq0_data(lreq[0].data),
    .lreq1_valid(lreq_valid[1]),
    .lreq1_ready(lreq_ready[1]),
    .lreq1_bank(lreq[1].bank),
    .lreq1_op(lreq[1].op),
    .lreq1_addr(lreq[1].addr),
    .lreq1_tag(lreq[1].tag),
    .lreq1_data(lreq[1].data),
    .sreq_valid(sreq_valid),
    .sreq_bank(sreq_bank),
    .sreq_op(sreq_op),
    .sreq_addr(sreq_addr),
    .sreq_tag(sreq_tag),
    .sreq_data(sreq_data)
  );

  // reference queues and bank history
  entry_t queue [PORTS][$];
  int     last_grant [BANKS];
  int     cycle = 0;
  int     errors = 0;

  // coverage
  int granted;
  int both_granted;
  int older_won;
  int busy_waits;
  int slice_waits;
  int full_cycles;
  int resets;

  function automatic logic [1:0] slice_of(input request_t request);
    return request.bank[2:1];
  endfunction

  function automatic request_t random_request(input int mode);
    request_t request;
    request.bank = (mode == 0) ? 3'($urandom_range(0, 7)) : 3'($urandom_range(0, 1) * 4 + $urandom_range(0, 1));
    request.op = 2'($urandom_range(0, 2));
    request.addr = 8'($urandom);
    request.tag = 9'($urandom);
    request.data = {$urandom, $urandom, $urandom, $urandom};
    return request;
  endfunction

  // stimulus, driven away from the clock edge
  int mode;
  int load [PORTS];

  always @(negedge clk) begin
    if (cycle % 2000 == 0) begin
      mode = $urandom_range(0, 1);
      load[0] = $urandom_range(10, 100);
      load[1] = $urandom_range(10, 100);
    end
    for (int port = 0; port < PORTS; port++) begin
      lreq_valid[port] <= ($urandom_range(1, 100) <= load[port]);
      lreq[port] <= random_request(mode);
    end
  end

  // model check at each edge
  always @(posedge clk) begin
    logic [PORTS-1:0] eligible;
    logic [PORTS-1:0] grant;
    int older;
    int younger;
    request_t expected;

    cycle <= cycle + 1;

    if (!reset_n) begin
      queue[0].delete();
      queue[1].delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        last_grant[bank] = -100;
      end
    end else begin
      // expected grants
      for (int port = 0; port < PORTS; port++) begin
        eligible[port] = (queue[port].size() != 0) && (cycle - last_grant[queue[port][0].request.bank] >= 4);
        if (queue[port].size() != 0 && !eligible[port]) begin
          busy_waits++;
        end
      end
      older = 0;
      if (queue[0].size() != 0 && queue[1].size() != 0) begin
        older = (queue[1][0].arrival < queue[0][0].arrival) ? 1 : 0;
      end else if (queue[1].size() != 0) begin
        older = 1;
      end
      younger = 1 - older;
      grant = '0;
      grant[older] = eligible[older];
      grant[younger] = eligible[younger];
      if (grant[older] && grant[younger]
          && slice_of(queue[older][0].request) == slice_of(queue[younger][0].request)) begin
        grant[younger] = 1'b0;
        slice_waits++;
        if (older == 1) begin
          older_won++;
        end
      end

      // compare the slice requests
      for (int slice = 0; slice < QUARTERS; slice++) begin
        logic hit;
        hit = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (grant[port] && slice_of(queue[port][0].request) == slice) begin
            hit = 1'b1;
            expected = queue[port][0].request;
          end
        end
        if (sreq_valid[slice] !== hit) begin
          $error("cycle %0d slice %0d: valid %b, expected %b", cycle, slice, sreq_valid[slice], hit);
          errors++;
        end else if (hit && (sreq_bank[slice] !== expected.bank[0] || sreq_op[slice] !== expected.op
                             || sreq_addr[slice] !== expected.addr || sreq_tag[slice] !== expected.tag
                             || sreq_data[slice] !== expected.data)) begin
          $error("cycle %0d slice %0d: wrong request", cycle, slice);
          errors++;
        end
      end

      // independent spacing check on the outputs
      for (int slice = 0; slice < QUARTERS; slice++) begin
        if (sreq_valid[slice]) begin
          int bank;
          bank = 2 * slice + int'(sreq_bank[slice]);
          if (cycle - last_grant[bank] < 4) begin
            $error("cycle %0d bank %0d: two requests within four cycles", cycle, bank);
            errors++;
          end
          last_grant[bank] = cycle;
        end
      end

      if (grant == 2'b11) begin
        both_granted++;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (grant[port]) begin
          void'(queue[port].pop_front());
          granted++;
        end
      end

      // ready and pushes
      for (int port = 0; port < PORTS; port++) begin
        logic full;
        full = (queue[port].size() + int'(grant[port])) == 2;
        if (full) begin
          full_cycles++;
        end
        if (lreq_ready[port] !== !full) begin
          $error("cycle %0d port %0d: ready %b with %0d entries", cycle, port, lreq_ready[port],
                 queue[port].size() + int'(grant[port]));
          errors++;
        end
        if (lreq_valid[port] && lreq_ready[port]) begin
          queue[port].push_back('{request: lreq[port], arrival: 2 * cycle + port});
        end
      end
    end
  end

  // resets in mid-traffic
  initial begin
    repeat (5) @(posedge clk);
    reset_n <= 1'b1;
    repeat (CYCLES) begin
      @(posedge clk);
      if ($urandom_range(0, 4999) == 0) begin
        reset_n <= 1'b0;
        resets++;
        repeat ($urandom_range(1, 4)) @(posedge clk);
        reset_n <= 1'b1;
      end
    end
    $display("granted %0d, both ports %0d, slice waits %0d, port 1 older %0d, bank waits %0d, full %0d, resets %0d",
             granted, both_granted, slice_waits, older_won, busy_waits, full_cycles, resets);
    if (granted == 0 || both_granted == 0 || slice_waits == 0 || older_won == 0 || busy_waits == 0
        || full_cycles == 0 || resets == 0) begin
      $error("a case was not reached");
      errors++;
    end
    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
