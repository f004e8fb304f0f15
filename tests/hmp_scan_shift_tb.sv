`timescale 1ns/1ps

module hmp_scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int WINDOW = 128;
  localparam int CYCLES = LONGEST + 2 * WINDOW;
  localparam int PULSE_START = CYCLES - 3 * WINDOW / 2;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  bit   [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] observed [CYCLES];

  function automatic bit window_matches(int chain, int delay, bit invert);
    for (int k = CYCLES - WINDOW; k < CYCLES; k++) begin
      if (observed[k][chain] !== (pattern[k - delay][chain] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int failures;

    for (int k = 0; k < CYCLES; k++) begin
      pattern[k] = CHAINS'({$urandom, $urandom});
    end

    // shift
    // the shift constraints leave the resets free, so they are asserted at the start and
    // pulsed again while every chain carries checked data
    for (int k = 0; k < CYCLES; k++) begin
      if (k == 16 || k == PULSE_START + WINDOW / 4) {rst_n, ring_rst_n} = 2'b11;
      if (k == PULSE_START) {rst_n, ring_rst_n} = 2'b00;
      scan_in = pattern[k];
      #1 observed[k] = scan_out;
      #4 {clk, ring_clk} = 2'b11;
      #5 {clk, ring_clk} = 2'b00;
    end

    // measured delay and polarity against the netlist's
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found, delay, mismatches;
      bit invert;
      found = 0;
      delay = -1;
      invert = 1'b0;
      for (int candidate = 0; candidate <= CYCLES - WINDOW; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (window_matches(chain, candidate, polarity[0])) begin
            found++;
            delay = candidate;
            invert = polarity[0];
          end
        end
      end
      mismatches = 0;
      if (found == 1) begin
        for (int k = delay; k < CYCLES; k++) begin
          if (observed[k][chain] !== (pattern[k - delay][chain] ^ invert)) mismatches++;
        end
      end
      if (found == 1 && mismatches == 0 && LENGTH[chain] >= 0 && delay == LENGTH[chain] && invert == INVERT[chain]) begin
        $display("chain %0d: %0d flops, %s, %0d bits checked, pass", chain, delay, invert ? "inverting" : "true",
                 CYCLES - delay);
      end else begin
        failures++;
        if (LENGTH[chain] < 0) begin
          $display("chain %0d: not traced in the netlist, %s", chain,
                   found == 1 ? $sformatf("measured %0d flops", delay) : "no delay measured");
        end else if (found != 1) begin
          $display("chain %0d: expected %0d flops %s, %s", chain, LENGTH[chain], INVERT[chain] ? "inverting" : "true",
                   found == 0 ? "no delay matches scan_in" : $sformatf("%0d delays match", found));
        end else begin
          $display("chain %0d: expected %0d flops %s, measured %0d %s with %0d wrong bits", chain, LENGTH[chain],
                   INVERT[chain] ? "inverting" : "true", delay, invert ? "inverting" : "true", mismatches);
        end
      end
    end

    if (failures == 0) $display("SHIFT PASS %0d chains, %0d cycles", CHAINS, CYCLES);
    else $error("SHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
