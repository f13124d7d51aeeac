// Control outputs after reset, in four states

`timescale 1ps/1ps

module reset_x_tb;

  localparam int CORE_HALF = 556;
  localparam int UNIT_HALF = 938;
  localparam int RESET_CYCLES = 8;
  localparam int SECTOR_WORDS = 1024;

  logic        clk_core;
  logic        clk_unit;
  logic        rst_core_n;
  logic        rst_unit_n;
  logic        sec_valid;
  logic [31:0] sec_data;
  logic        sec_last;
  logic        sec_cfg;
  logic [39:0] sec_lba;
  logic        unit_ready;
  logic [15:0] scan_in;

  wire         sec_ready;
  wire         map_valid;
  wire  [95:0] map_data;
  wire         unit_valid;
  wire  [63:0] unit_data;
  wire         unit_last;
  wire         unit_abort;
  wire  [15:0] scan_out;

  coronet_pua dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_unit   (clk_unit),
    .rst_unit_n (rst_unit_n),
    .sec_valid  (sec_valid),
    .sec_ready  (sec_ready),
    .sec_data   (sec_data),
    .sec_last   (sec_last),
    .sec_cfg    (sec_cfg),
    .sec_lba    (sec_lba),
    .map_valid  (map_valid),
    .map_data   (map_data),
    .unit_valid (unit_valid),
    .unit_ready (unit_ready),
    .unit_data  (unit_data),
    .unit_last  (unit_last),
    .unit_abort (unit_abort),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks of 1.111 and 1.876 ns, out of phase
  initial begin
    clk_core = 1'b0;
    forever #(CORE_HALF) clk_core = ~clk_core;
  end

  initial begin
    clk_unit = 1'b0;
    #(311);
    forever #(UNIT_HALF) clk_unit = ~clk_unit;
  end

  // Watch the control outputs once the reset has been held long enough to reach every flop
  bit watching;
  int core_samples;
  int unit_samples;
  int unknowns;
  int records;
  int unit_words;
  int unit_ends;
  int aborts;

  always @(negedge clk_core) begin
    if (watching) begin
      core_samples++;
      records += (map_valid === 1'b1);
      if ($isunknown({sec_ready, map_valid})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("reset_x: at %0t ps sec_ready %b map_valid %b", $time, sec_ready, map_valid);
        end
      end
    end
  end

  always @(negedge clk_unit) begin
    if (watching) begin
      unit_samples++;
      if (unit_valid === 1'b1 && unit_ready === 1'b1) begin
        unit_words++;
        unit_ends += (unit_last === 1'b1);
        aborts += (unit_abort === 1'b1);
      end
      if ($isunknown({unit_valid, unit_last, unit_abort})) begin
        unknowns++;
        if (unknowns <= 10) begin
          $display("reset_x: at %0t ps unit_valid %b unit_last %b unit_abort %b", $time, unit_valid, unit_last,
                   unit_abort);
        end
      end
    end
  end

  // Offer one word and wait until it is taken. Data inputs are unknown whenever sec_valid is low.
  task automatic send(input logic [31:0] data, input logic cfg, input logic last, input logic [39:0] lba);
    sec_valid = 1'b1;
    sec_data = data;
    sec_cfg = cfg;
    sec_last = last;
    sec_lba = lba;
    do begin
      @(posedge clk_core);
    end while (sec_ready !== 1'b1);
    #1;
    sec_valid = 1'b0;
    sec_data = 'x;
    sec_cfg = 1'bx;
    sec_last = 1'bx;
    sec_lba = 'x;
  endtask

  task automatic send_sector(input logic [39:0] lba, input int seed);
    for (int word = 0; word < SECTOR_WORDS; word++) begin
      logic [31:0] data;

      // Repeat short runs so that matches, literals and tokens all occur
      data = (word % 64 < 32) ? {8'(word % 7), 8'(seed), 8'(word % 5), 8'(word % 3)} : 32'(word * 2654435761);
      send(data, 1'b0, word == SECTOR_WORDS - 1, lba);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #1;
  endtask

  // End a run that hangs
  initial begin
    #(20_000_000);
    $display("reset_x: time limit reached, %0d unknown", unknowns);
    $fatal(1, "reset_x: the run did not finish");
  end

  initial begin
    sec_valid = 1'b0;
    sec_data = 'x;
    sec_cfg = 1'bx;
    sec_last = 1'bx;
    sec_lba = 'x;
    unit_ready = 1'b1;
    scan_in = 'x;
    watching = 1'b0;
    unknowns = 0;

    // Assert both resets from the first instant, with every flop and memory unknown
    rst_core_n = 1'b0;
    rst_unit_n = 1'b0;
    $display("reset_x: resets asserted");
    repeat (RESET_CYCLES) @(posedge clk_unit);
    watching = 1'b1;
    #(137);
    rst_core_n = 1'b1;
    rst_unit_n = 1'b1;
    $display("reset_x: resets released at %0t ps", $time);

    // Configure units of one 512-byte codeword so that many units end, then send two sectors with the
    // output stalled for a while
    idle(20);
    send(32'h0000_0119, 1'b1, 1'b0, 40'h0);
    $display("reset_x: configuration word sent");
    send_sector(40'h12_3456_7890, 1);
    $display("reset_x: first sector sent at %0t ps", $time);
    fork
      send_sector(40'h12_3456_7891, 2);
      begin
        unit_ready = 1'b0;
        repeat (400) @(posedge clk_unit);
        unit_ready = 1'b1;
      end
    join
    $display("reset_x: second sector sent at %0t ps", $time);

    // Flush the open unit and let it drain
    send(32'h0000_1119, 1'b1, 1'b0, 40'h0);
    idle(2000);

    // Reset the core domain alone in the middle of a sector
    fork
      send_sector(40'h12_3456_7892, 3);
      begin
        idle(300);
        rst_core_n = 1'b0;
        $display("reset_x: core reset asserted in mid-sector at %0t ps", $time);
        idle(RESET_CYCLES);
        rst_core_n = 1'b1;
      end
    join_any
    disable fork;
    sec_valid = 1'b0;
    idle(500);

    $display("reset_x: %0d map records, %0d unit words, %0d unit ends, %0d aborts", records, unit_words, unit_ends,
             aborts);
    $display("reset_x: %0d core and %0d unit samples, %0d unknown", core_samples, unit_samples, unknowns);
    if (unknowns != 0) begin
      $error("reset_x: a control output was unknown after reset");
    end
    $finish;
  end

endmodule
