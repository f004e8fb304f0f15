module hmp_align_tb;

  import hmp_pkg::*;

  localparam int PAIRS_RUN = 400;
  localparam int INFO_W = 1 + ADDR_W + 2 + TAG_W;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #500 clk = ~clk;

  logic              in_valid;
  logic [WORD_W-1:0] in_data;
  logic [3:0]        in_offset;
  logic [2:0]        in_index;
  logic              in_second;
  logic [INFO_W-1:0] in_info;
  logic              aligned_valid;
  logic [WORD_W-1:0] aligned_data;
  logic              aligned_second;
  logic [INFO_W-1:0] aligned_info;
  logic              word_valid;
  logic [WORD_W-1:0] word_data;
  logic [INFO_W-1:0] word_info;

  hmp_align #(.INFO_W(INFO_W)) u_align (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_offset(in_offset),
    .in_index(in_index),
    .in_second(in_second),
    .in_info(in_info),
    .out_valid(aligned_valid),
    .out_data(aligned_data),
    .out_second(aligned_second),
    .out_info(aligned_info)
  );

  hmp_pair_adder #(.INFO_W(INFO_W)) u_pair_adder (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test(1'b0),
    .in_valid(aligned_valid),
    .in_data(aligned_data),
    .in_second(aligned_second),
    .in_info(aligned_info),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_info(word_info)
  );

  logic [BIN_W-1:0]  pixel [2][HIST_BINS];
  logic [3:0]        offset [2];
  logic [WORD_W-1:0] expect_word [$];
  logic [INFO_W-1:0] expect_info [$];
  int                errors;
  int                words;
  int                saturated;
  int                offset_seen [16];

  function automatic logic [BIN_W-1:0] random_bin(input int style);
    case (style)
      0: return 16'($urandom);
      1: return 16'(16'hc000 + $urandom_range(16'h3fff));
      default: return 16'($urandom_range(16'h00ff));
    endcase
  endfunction

  // expected words of a pair
  task automatic build_pair(input int pair);
    int style;

    style = $urandom_range(2);
    for (int p = 0; p < 2; p++) begin
      case ($urandom_range(3))
        0: offset[p] = 4'd0;
        1: offset[p] = 4'd15;
        default: offset[p] = 4'($urandom);
      endcase
      offset_seen[offset[p]]++;
      for (int j = 0; j < HIST_BINS; j++) pixel[p][j] = random_bin(style);
    end
    for (int k = 0; k < BEATS_PER_PIXEL; k++) begin
      logic [WORD_W-1:0] w;
      for (int i = 0; i < WORD_BINS; i++) begin
        logic [BIN_W:0] s;
        int j;
        j = 8*k + i;
        s = '0;
        for (int p = 0; p < 2; p++) begin
          if (j >= offset[p]) s = s + {1'b0, pixel[p][j - offset[p]]};
        end
        if (s[BIN_W]) saturated++;
        w[i*BIN_W +: BIN_W] = s[BIN_W] ? {BIN_W{1'b1}} : s[BIN_W-1:0];
      end
      expect_word.push_back(w);
      expect_info.push_back(INFO_W'(pair * 8 + k));
    end
  endtask

  // beats with random gaps, driven on the falling edge to keep clear of the
  // gated registers
  initial begin
    in_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    for (int pair = 0; pair < PAIRS_RUN; pair++) begin
      build_pair(pair);
      for (int beat = 0; beat < 2 * BEATS_PER_PIXEL; beat++) begin
        int p;
        int k;
        p = beat % 2;
        k = beat / 2;
        while ($urandom_range(3) == 0) begin
          in_valid <= 1'b0;
          in_data <= 'x;
          in_offset <= 'x;
          @(negedge clk);
        end
        in_valid <= 1'b1;
        for (int i = 0; i < WORD_BINS; i++) in_data[i*BIN_W +: BIN_W] <= pixel[p][8*k + i];
        in_offset <= (k == 0) ? offset[p] : 4'($urandom);
        in_index <= 3'(k);
        in_second <= p[0];
        in_info <= INFO_W'(pair * 8 + k);
        @(negedge clk);
      end
    end
    in_valid <= 1'b0;
    repeat (10) @(negedge clk);
    $display("%0d words checked, %0d errors, %0d saturated bins, offsets 0 and 15 seen %0d and %0d times",
             words, errors, saturated, offset_seen[0], offset_seen[15]);
    if (errors != 0 || words != PAIRS_RUN * BEATS_PER_PIXEL || saturated == 0) $error("align and pair test failed");
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && word_valid) begin
      if (expect_word.size() == 0) begin
        $error("word not expected");
        errors++;
      end else begin
        if (word_data !== expect_word[0] || word_info !== expect_info[0]) begin
          $error("word %0d: %h, expected %h", words, word_data, expect_word[0]);
          errors++;
        end
        void'(expect_word.pop_front());
        void'(expect_info.pop_front());
      end
      words++;
    end
  end

endmodule
