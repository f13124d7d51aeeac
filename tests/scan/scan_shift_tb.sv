// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_LENGTH = 4096;

  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         sec_ready;
  wire         map_valid;
  wire  [95:0] map_data;
  wire         unit_valid;
  wire  [63:0] unit_data;
  wire         unit_last;
  wire         unit_abort;

  // Hold the test controls high and the resets released, and clock both domains from one 100 MHz source
  coronet_pua dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_unit   (clk),
    .rst_unit_n (1'b1),
    .sec_valid  (1'b0),
    .sec_ready  (sec_ready),
    .sec_data   (32'h0),
    .sec_last   (1'b0),
    .sec_cfg    (1'b0),
    .sec_lba    (40'h0),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .unit_valid (unit_valid),
    .unit_ready (1'b0),
    .unit_data  (unit_data),
    .unit_last  (unit_last),
    .unit_abort (unit_abort),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  logic [15:0] pattern [MAX_WORDS];
  logic [31:0] chain_length [CHAINS];
  logic [15:0] observed [MAX_WORDS + MAX_LENGTH];

  string pattern_file;
  string length_file;
  int    words;
  int    longest;
  int    shifts;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    int failures;

    // Read the patterns and the chain lengths
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("lengths=%s", length_file) ||
        !$value$plusargs("words=%d", words)) begin
      $fatal(1, "scan_shift: give +patterns=FILE +words=N +lengths=FILE");
    end
    if (words < 1 || words > MAX_WORDS) begin
      $fatal(1, "scan_shift: %0d pattern words is out of range", words);
    end
    $readmemh(pattern_file, pattern, 0, words - 1);
    $readmemh(length_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, chain_length[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    shifts = words + longest;
    $display("scan_shift: %0d pattern words, longest chain %0d flops, %0d shift cycles", words, longest, shifts);

    // Shift: sample scan_out and drive the next word at each falling edge, halfway between shifts
    scan_in = pattern[0];
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = (cycle + 1 < words) ? pattern[cycle + 1] : 16'h0;
      if (cycle % 200 == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, shifts);
      end
    end

    // Compare each chain. The word shifted in before edge t leaves a chain of L flops after edge t + L - 1,
    // inverted once by every flop, since the scan flops have only an inverting output.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int first_known;
      int compared;
      int mismatches;
      logic invert;

      length = chain_length[chain];
      invert = length[0];
      first_known = -1;
      for (int cycle = 0; cycle < shifts && first_known < 0; cycle++) begin
        if (!$isunknown(observed[cycle][chain])) begin
          first_known = cycle;
        end
      end
      compared = 0;
      mismatches = 0;
      for (int word = 0; word < words; word++) begin
        logic expected;
        logic seen;
        expected = pattern[word][chain] ^ invert;
        seen = observed[word + length - 1][chain];
        compared++;
        if (seen !== expected) begin
          if (mismatches < 4) begin
            $display("scan_shift: chain %0d word %0d expected %b, saw %b", chain, word, expected, seen);
          end
          mismatches++;
        end
      end
      $display("scan_shift: chain %0d length %0d first_known %0d compared %0d mismatches %0d",
               chain, length, first_known, compared, mismatches);
      if (mismatches != 0 || first_known != length - 1) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("scan_shift: %0d chains fail", failures);
    end
    $display("scan_shift: done, %0d chains fail", failures);
    $finish;
  end

endmodule
