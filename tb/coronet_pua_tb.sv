`timescale 1ns/1ps

// Coronet-PUA top-level testbench

module coronet_pua_tb;

  localparam int IMAGE_LINES = 65536;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_UNITS = 1024;
  localparam int MAX_HUNTS = 32;
  localparam logic [31:0] IMAGE_MAGIC = 32'hC0A0_0001;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LONG_STALLS = 2;
  localparam int READY_RANDOM_STALLS = 3;

  localparam int CUT_NONE = 0;
  localparam int CUT_AFTER_WORDS = 1;
  localparam int CUT_AFTER_RECORD = 2;
  localparam int CUT_FIFO_FULL = 3;
  localparam int CUT_UNIT_WORDS = 4;
  localparam int CUT_AT_RECORD = 5;

  localparam int PIN_CORE = 1;
  localparam int PIN_UNIT = 2;

  localparam real UNIT_PERIOD = 1.876;
  localparam real UNIT_PHASE = 0.377;
  localparam real EDGE_MARGIN = 0.15;
  localparam longint PROGRESS_LIMIT = 30000;
  localparam longint CUT_WAIT_LIMIT = 8000;
  localparam int HELD_WORDS_SETTLE = 300;
  localparam int NOT_CHECKED = 16'hFFFF;
  localparam int TRICKLE_WAIT = 8;

  // ports
  logic clk_core = 1'b0;
  logic clk_unit = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_unit_n = 1'b1;
  logic sec_valid = 1'b0;
  logic sec_ready;
  logic [31:0] sec_data = '0;
  logic sec_last = 1'b0;
  logic sec_cfg = 1'b0;
  logic [39:0] sec_lba = '0;
  logic map_valid;
  logic [95:0] map_data;
  logic unit_valid;
  logic unit_ready = 1'b0;
  logic [63:0] unit_data;
  logic unit_last;
  logic unit_abort;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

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
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // case image
  logic [127:0] image [IMAGE_LINES];
  string test_name = "smoke";
  string case_file = "";
  int unsigned seed = 1;
  int segment_count = 0;
  int packet_base = 0;
  int unit_base = 0;
  int record_base = 0;
  int data_base = 0;
  int ready_mode = READY_ALWAYS;
  int bubble_rate = 0;
  bit figure_enable = 1'b0;
  bit expect_backpressure = 1'b0;
  longint watchdog_cycles = 0;

  // segment table
  int seg_first_packet [MAX_SEGMENTS];
  int seg_packets [MAX_SEGMENTS];
  int seg_first_unit [MAX_SEGMENTS];
  int seg_unit_entries [MAX_SEGMENTS];
  int seg_unit_words [MAX_SEGMENTS];
  int seg_first_record [MAX_SEGMENTS];
  int seg_records [MAX_SEGMENTS];
  int seg_cut [MAX_SEGMENTS];
  int seg_pin [MAX_SEGMENTS];
  int seg_param [MAX_SEGMENTS];
  int seg_hold [MAX_SEGMENTS];
  int seg_min_discards [MAX_SEGMENTS];
  int seg_max_discards [MAX_SEGMENTS];
  int seg_records_needed [MAX_SEGMENTS];
  int seg_units_at_cut [MAX_SEGMENTS];
  bit seg_scan [MAX_SEGMENTS];

  // hunt table
  int hunt_count = 0;
  int hunt_segment [MAX_HUNTS];
  longint hunt_first [MAX_HUNTS];
  longint hunt_last [MAX_HUNTS];
  bit hunt_trickle [MAX_HUNTS];
  bit hunt_span_only [MAX_HUNTS];
  longint hunt_trickle_from [MAX_HUNTS];

  // run state
  real core_period = 1.111;
  real last_core_rise = 0.0;
  real last_unit_rise = 0.0;
  longint core_cycle = 0;
  longint last_progress = 0;
  bit armed = 1'b0;
  bit finished = 1'b0;
  int errors = 0;

  // simple xorshift generators, one per clock domain
  function automatic int unsigned shuffle(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int unsigned core_random = 32'h1234_5678;
  int unsigned unit_random = 32'h8765_4321;

  // report a failed check and stop
  task automatic fail(input string message);
    errors = errors + 1;
    $display("[%0t] BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
    $finish;
  endtask

  // clocks
  initial begin
    real edge_time;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.111;
    end
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      clk_core = ~clk_core;
    end
  end

  initial begin
    real edge_time;
    edge_time = UNIT_PHASE;
    #(UNIT_PHASE);
    forever begin
      edge_time = edge_time + UNIT_PERIOD / 2.0;
      #(edge_time - $realtime);
      clk_unit = ~clk_unit;
    end
  end

  always @(posedge clk_core) begin
    last_core_rise = $realtime;
    core_cycle = core_cycle + 1;
  end

  always @(posedge clk_unit) begin
    last_unit_rise = $realtime;
  end

  function automatic bit in_reset();
    return !rst_core_n || !rst_unit_n;
  endfunction

  // wait for a moment well away from both rising edges
  task automatic wait_quiet();
    bit quiet;
    quiet = 1'b0;
    while (!quiet) begin
      #0.02;
      quiet = ($realtime - last_core_rise > EDGE_MARGIN) && (last_core_rise + core_period - $realtime > EDGE_MARGIN)
           && ($realtime - last_unit_rise > EDGE_MARGIN) && (last_unit_rise + UNIT_PERIOD - $realtime > EDGE_MARGIN);
    end
  endtask

  // image access
  function automatic logic [127:0] segment_line(int segment, int part);
    return image[4 + 3 * segment + part];
  endfunction

  function automatic logic [127:0] packet_line(int packet);
    return image[packet_base + packet];
  endfunction

  function automatic logic [31:0] sector_word(int index, int word);
    logic [127:0] row;
    row = image[data_base + 256 * index + word / 4];
    return row[32 * (word % 4) +: 32];
  endfunction

  // words up to the final one sent, 1,024 less the words a slipping source leaves off
  function automatic int packet_words(int packet);
    logic [127:0] line;
    line = packet_line(packet);
    return line[40] ? 1 : 1024 - int'(line[95:80]);
  endfunction

  // first word sent of a packet, above 0 where the source ignored a reset
  function automatic int packet_start(int packet);
    logic [127:0] line;
    line = packet_line(packet);
    return line[40] ? 0 : int'(line[121:112]);
  endfunction

  // load the case
  task automatic load_case();
    logic [127:0] line;
    if ($value$plusargs("seed=%d", seed)) begin
      if (!$value$plusargs("test=%s", test_name)) test_name = "random";
      case_file = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    end else begin
      void'($value$plusargs("test=%s", test_name));
      case_file = $sformatf("tests/cases/%s.hex", test_name);
    end
    core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    unit_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    if (core_random == 0) core_random = 1;
    if (unit_random == 0) unit_random = 1;

    for (int index = 0; index < 4; index++) image[index] = '0;
    $readmemh(case_file, image);
    line = image[2];
    if (line[63:32] !== IMAGE_MAGIC) fail($sformatf("case file %s missing or not a case image", case_file));

    line = image[0];
    segment_count = int'(line[31:0]);
    packet_base = int'(line[63:32]);
    unit_base = int'(line[95:64]);
    record_base = int'(line[127:96]);
    line = image[1];
    data_base = int'(line[31:0]);
    ready_mode = int'(line[71:64]);
    bubble_rate = int'(line[79:72]);
    figure_enable = line[80];
    expect_backpressure = line[81];
    watchdog_cycles = longint'(line[127:96]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) fail($sformatf("bad segment count %0d", segment_count));
    line = image[3];
    hunt_count = int'(line[63:32]);
    if (hunt_count > MAX_HUNTS) fail($sformatf("bad hunt count %0d", hunt_count));
    for (int hunt = 0; hunt < hunt_count; hunt++) begin
      line = image[int'(image[3][31:0]) + hunt];
      hunt_first[hunt] = longint'(line[31:0]);
      hunt_last[hunt] = longint'(line[63:32]);
      hunt_segment[hunt] = int'(line[79:64]);
      hunt_trickle[hunt] = line[80];
      hunt_span_only[hunt] = line[81];
      hunt_trickle_from[hunt] = longint'(line[127:96]);
      if (hunt_span_only[hunt]) begin
        $display("trickle %0d: segment %0d, unit_ready trickle from word %0d to %0d, no hunt", hunt,
                 hunt_segment[hunt], hunt_trickle_from[hunt], hunt_last[hunt]);
      end else begin
        $display("hunt %0d: segment %0d, words %0d to %0d taken without a stall", hunt, hunt_segment[hunt],
                 hunt_first[hunt], hunt_last[hunt]);
        if (hunt_trickle[hunt]) $display("hunt %0d: unit_ready trickle from word %0d", hunt, hunt_trickle_from[hunt]);
      end
    end

    for (int segment = 0; segment < segment_count; segment++) begin
      line = segment_line(segment, 0);
      seg_first_packet[segment] = int'(line[31:0]);
      seg_packets[segment] = int'(line[63:32]);
      seg_first_unit[segment] = int'(line[95:64]);
      seg_unit_entries[segment] = int'(line[127:96]);
      line = segment_line(segment, 1);
      seg_first_record[segment] = int'(line[31:0]);
      seg_records[segment] = int'(line[63:32]);
      seg_cut[segment] = int'(line[71:64]);
      seg_pin[segment] = int'(line[79:72]);
      seg_param[segment] = int'(line[95:80]);
      seg_hold[segment] = int'(line[111:96]);
      seg_min_discards[segment] = int'(line[127:112]);
      line = segment_line(segment, 2);
      seg_records_needed[segment] = int'(line[31:0]);
      seg_units_at_cut[segment] = int'(line[47:32]);
      seg_scan[segment] = line[48];
      seg_max_discards[segment] = int'(line[79:64]);
      seg_unit_words[segment] = 0;
      for (int entry = 0; entry < seg_unit_entries[segment]; entry++) begin
        line = image[unit_base + seg_first_unit[segment] + entry];
        seg_unit_words[segment] += int'(line[127:96]);
      end
      $display("segment %0d: %0d packets, %0d unit words, %0d records, cut kind %0d%s", segment,
               seg_packets[segment], seg_unit_words[segment], seg_records[segment], seg_cut[segment],
               seg_scan[segment] ? " with scan_mode" : "");
    end
  endtask

  // sector port driver

  bit drive_restart = 1'b0;
  int drive_segment = 0;
  int drive_packet = 0;
  int drive_end = 0;
  int drive_word = 0;
  int drive_idle = 0;
  bit drive_done = 1'b1;
  longint segment_accepted = 0;
  int stall_run = 0;
  int longest_stall = 0;
  longint sectors_accepted = 0;
  longint figure_first = -1;
  longint figure_last = -1;
  longint figure_sectors = 0;
  real figure_start_ns = 0.0;
  real figure_end_ns = 0.0;
  bit trickle = 1'b0;
  int hunt_words = 0;

  // hunt that must take word number word of the segment at once
  function automatic int hunt_at(longint word);
    for (int hunt = 0; hunt < hunt_count; hunt++) begin
      if (hunt_segment[hunt] == drive_segment && word >= hunt_first[hunt] && word <= hunt_last[hunt]) return hunt;
    end
    return -1;
  endfunction

  function automatic int hunts_checked();
    int count = 0;
    for (int hunt = 0; hunt < hunt_count; hunt++) count += hunt_span_only[hunt] ? 0 : 1;
    return count;
  endfunction

  function automatic bit trickle_at(longint word);
    for (int hunt = 0; hunt < hunt_count; hunt++) begin
      if (hunt_segment[hunt] == drive_segment && hunt_trickle[hunt] && word >= hunt_trickle_from[hunt]
          && word <= hunt_last[hunt]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic present_word();
    logic [127:0] packet;
    logic [31:0] noise;
    packet = packet_line(drive_packet);
    core_random = shuffle(core_random);
    noise = core_random;
    sec_valid <= 1'b1;
    if (packet[40]) begin
      sec_data <= packet[95:64];
      sec_cfg <= 1'b1;
      sec_last <= packet[45] ? packet[46] : noise[0];
      sec_lba <= {noise[7:0], noise};
    end else begin
      sec_data <= sector_word(int'(packet[79:64]), drive_word);
      sec_cfg <= (drive_word != packet_start(drive_packet)) && packet[44] && noise[1];
      if (drive_word == packet_words(drive_packet) - 1) sec_last <= !packet[42];
      else sec_last <= packet[43] && (drive_word == int'(packet[105:96]));
      if (drive_word == 0) sec_lba <= packet[39:0];
      else sec_lba <= {noise[15:8], noise ^ 32'h5A5A_A5A5};
    end
  endtask

  task automatic present_idle();
    core_random = shuffle(core_random);
    sec_valid <= 1'b0;
    sec_data <= core_random;
    sec_last <= core_random[3];
    sec_cfg <= core_random[7];
    sec_lba <= {core_random[31:24], core_random ^ 32'h0F0F_0F0F};
  endtask

  task automatic next_idle();
    logic [127:0] packet;
    packet = packet_line(drive_packet);
    drive_idle = 0;
    if (drive_word == packet_start(drive_packet)) begin
      drive_idle = int'(packet[63:48]);
    end else if (packet[41] && bubble_rate > 0) begin
      core_random = shuffle(core_random);
      if (core_random[7:0] < bubble_rate[7:0]) drive_idle = 1 + int'(core_random[9:8]);
    end else if (packet[41]) begin
      core_random = shuffle(core_random);
      if (core_random[2:0] == 0) drive_idle = 1 + int'(core_random[4:3]);
    end
  endtask

  always @(posedge clk_core) begin
    logic [127:0] packet;
    bit holding;
    if (armed && !finished) begin
      if (drive_restart) begin
        drive_restart = 1'b0;
        drive_packet = seg_first_packet[drive_segment];
        drive_end = drive_packet + seg_packets[drive_segment];
        drive_word = packet_start(drive_packet);
        drive_idle = 0;
        drive_done = 1'b0;
        segment_accepted = 0;
        present_word();
      end else if (!drive_done) begin
        packet = packet_line(drive_packet);
        holding = sec_valid && !sec_ready;

        // in the hunt every word offered is taken, whatever the packer and the unit port do
        if (holding && !in_reset() && hunt_at(segment_accepted) >= 0) begin
          fail($sformatf("segment %0d: word %0d of hunt %0d offered and not taken (cycle %0d)", drive_segment,
                         segment_accepted, hunt_at(segment_accepted), core_cycle));
        end

        // count the word taken at this edge
        if (sec_valid && sec_ready) begin
          if (in_reset()) fail("sector word accepted while a reset is asserted");
          last_progress = core_cycle;
          segment_accepted++;
          if (figure_enable && !packet[40]) begin
            if (figure_first < 0) begin
              figure_first = core_cycle;
              figure_start_ns = $realtime;
            end
            if (drive_word == 1023) begin
              figure_last = core_cycle;
              figure_end_ns = $realtime;
              figure_sectors++;
            end
          end
          if (hunt_at(segment_accepted) >= 0) begin
            hunt_words++;
            if (segment_accepted == hunt_last[hunt_at(segment_accepted)]) begin
              $display("[%0t] hunt %0d over: words %0d to %0d taken at once (segment %0d, cycle %0d)", $realtime,
                       hunt_at(segment_accepted), hunt_first[hunt_at(segment_accepted)], segment_accepted,
                       drive_segment, core_cycle);
            end
          end
          drive_word++;
          if (drive_word == packet_words(drive_packet)) begin
            if (!packet[40]) begin
              sectors_accepted++;
              $display("[%0t] sector %0d taken (segment %0d, cycle %0d)", $realtime, sectors_accepted,
                       drive_segment, core_cycle);
            end
            drive_packet++;
            drive_word = 0;
            if (drive_packet != drive_end) drive_word = packet_start(drive_packet);
          end
          if (drive_packet == drive_end) drive_done = 1'b1;
          else next_idle();
        end

        // track how long the source is held off
        if (holding && !in_reset()) begin
          stall_run++;
          if (stall_run > longest_stall) longest_stall = stall_run;
        end else begin
          stall_run = 0;
        end

        // offer the next word unless one is still waiting
        if (drive_done) begin
          present_idle();
        end else if (!holding) begin
          if (drive_idle > 0) begin
            drive_idle--;
            present_idle();
          end else begin
            present_word();
          end
        end
      end else begin
        present_idle();
      end

      // hold unit_ready low ahead of and through a hunt, so that the FIFO fills and the packer stalls
      if (trickle != (!drive_done && trickle_at(segment_accepted))) begin
        trickle = !trickle;
        if (trickle) begin
          $display("[%0t] unit_ready held low unless the source waits, from word %0d (segment %0d)", $realtime,
                   segment_accepted, drive_segment);
        end else begin
          $display("[%0t] unit_ready pattern resumed at word %0d (segment %0d)", $realtime, segment_accepted,
                   drive_segment);
        end
      end
    end
  end

  // unit port: ready pattern, checker and receiver

  int unit_segment = 0;
  int unit_entry = 0;
  longint unit_repeat = 0;
  longint unit_words = 0;
  longint total_unit_words = 0;
  bit unit_stall = 1'b0;
  int ready_count = 0;
  int whole_units = 0;
  int unit_size [MAX_UNITS];
  int open_bytes = 0;
  int aborted_units = 0;

  always @(posedge clk_unit) begin
    logic [127:0] expected;
    if (armed && !finished) begin
      if (unit_valid && unit_ready) begin
        if (in_reset()) fail("unit word sent while a reset is asserted");
        last_progress = core_cycle;
        if (unit_entry >= seg_unit_entries[unit_segment]) begin
          fail($sformatf("segment %0d: unit word %0d is beyond the %0d expected (data %h last %b abort %b)",
                         unit_segment, unit_words, seg_unit_words[unit_segment], unit_data, unit_last, unit_abort));
        end
        expected = image[unit_base + seg_first_unit[unit_segment] + unit_entry];
        if (unit_data !== expected[63:0] || unit_last !== expected[64] || unit_abort !== expected[65]) begin
          fail($sformatf("segment %0d: unit word %0d: expected data %h last %b abort %b, seen data %h last %b abort %b",
                         unit_segment, unit_words, expected[63:0], expected[64], expected[65],
                         unit_data, unit_last, unit_abort));
        end
        unit_repeat++;
        if (unit_repeat == longint'(expected[127:96])) begin
          unit_entry++;
          unit_repeat = 0;
        end
        unit_words++;
        total_unit_words++;

        // receiver: keep units that end without abort
        open_bytes += 8;
        if (unit_last) begin
          if (unit_abort) begin
            aborted_units++;
          end else begin
            if (whole_units < MAX_UNITS) unit_size[whole_units] = open_bytes;
            whole_units++;
            if (whole_units % 16 == 0) begin
              $display("[%0t] segment %0d: %0d units received", $realtime, unit_segment, whole_units);
            end
          end
          open_bytes = 0;
        end

        // stop taking words once the case's word count has left
        if (seg_cut[unit_segment] == CUT_UNIT_WORDS && unit_words == longint'(seg_param[unit_segment])) begin
          unit_stall = 1'b1;
          $display("[%0t] segment %0d: unit_ready held low after %0d words, %0d whole units", $realtime,
                   unit_segment, unit_words, whole_units);
        end
      end

      // ready pattern
      unit_random = shuffle(unit_random);
      if (unit_stall) begin
        unit_ready <= 1'b0;
      end else if (trickle) begin
        unit_ready <= stall_run >= TRICKLE_WAIT;
      end else if (ready_mode == READY_RANDOM) begin
        unit_ready <= unit_random[1:0] != 2'b00;
      end else if (ready_mode == READY_LONG_STALLS) begin
        if (ready_count == 0) begin
          unit_ready <= !unit_ready;
          if (unit_ready) ready_count = 300 + int'(unit_random % 600);
          else ready_count = 40 + int'(unit_random % 300);
        end else begin
          ready_count--;
        end
      end else if (ready_mode == READY_RANDOM_STALLS) begin
        if (ready_count > 0) begin
          ready_count--;
          unit_ready <= 1'b0;
        end else begin
          unit_ready <= unit_random[1:0] != 2'b00;
          if (unit_random[31:23] == 0) ready_count = 100 + int'(unit_random[9:2]) * 2;
        end
      end else begin
        unit_ready <= 1'b1;
      end
    end else begin
      unit_ready <= 1'b0;
    end
  end

  // map records

  int map_segment = 0;
  int map_count = 0;
  longint total_records = 0;
  longint record_bytes = 0;

  always @(posedge clk_core) begin
    logic [127:0] expected;
    if (armed && !finished && map_valid) begin
      if (in_reset()) fail("map record sent while a reset is asserted");
      last_progress = core_cycle;
      if (map_count >= seg_records[map_segment]) begin
        fail($sformatf("segment %0d: record %0d is beyond the %0d expected (%h)", map_segment, map_count,
                       seg_records[map_segment], map_data));
      end
      expected = image[record_base + seg_first_record[map_segment] + map_count];
      if (map_data !== expected[95:0]) begin
        fail($sformatf("segment %0d: record %0d: expected lba %h unit %0d offset %0d length %0d, seen lba %h unit %0d offset %0d length %0d",
                       map_segment, map_count, expected[39:0], expected[63:40], expected[79:64], expected[95:80],
                       map_data[39:0], map_data[63:40], map_data[79:64], map_data[95:80]));
      end
      record_bytes += longint'(map_data[95:80]);
      map_count++;
      total_records++;
    end
  end

  // reset checks

  always @(posedge clk_core) begin
    if (armed && in_reset()) begin
      if (sec_ready !== 1'b0) fail("sec_ready high while a reset is asserted");
      if (map_valid !== 1'b0) fail("map_valid high while a reset is asserted");
    end
  end

  always @(posedge clk_unit) begin
    if (armed && in_reset()) begin
      if (unit_valid !== 1'b0) fail("unit_valid high while a reset is asserted");
    end
  end

  // watchdogs
  always @(posedge clk_core) begin
    if (armed && !finished) begin
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: %0d core cycles used", core_cycle));
      end
      if (core_cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("no transfer on any port for %0d cycles (segment %0d, unit word %0d of %0d, record %0d of %0d)",
                       PROGRESS_LIMIT, unit_segment, unit_words, seg_unit_words[unit_segment], map_count,
                       seg_records[map_segment]));
      end
    end
  end

  // sequencing

  task automatic drive_pin(input int pin, input logic value);
    if (pin == PIN_UNIT) rst_unit_n = value;
    else rst_core_n = value;
  endtask

  // check that every port closes as soon as the reset asserts
  task automatic check_closed(input string when);
    #0.01;
    if (sec_ready !== 1'b0) fail($sformatf("sec_ready still high just after %s", when));
    if (unit_valid !== 1'b0) fail($sformatf("unit_valid still high just after %s", when));
    if (map_valid !== 1'b0) fail($sformatf("map_valid still high just after %s", when));
  endtask

  // receiver's abort rule over the records of a finished segment
  task automatic apply_abort_rule(input int segment, output int kept, output int discarded);
    logic [127:0] record;
    int unit;
    int offset;
    int remaining;
    int available;
    bit whole;
    kept = 0;
    discarded = 0;
    for (int index = 0; index < map_count; index++) begin
      record = image[record_base + seg_first_record[segment] + index];
      unit = int'(record[63:40]);
      offset = int'(record[79:64]);
      remaining = int'(record[95:80]);
      whole = 1'b1;
      while (remaining > 0 && whole) begin
        if (unit >= whole_units || unit >= MAX_UNITS) begin
          whole = 1'b0;
        end else begin
          available = unit_size[unit] - offset;
          if (available <= 0) begin
            fail($sformatf("segment %0d: record %0d starts past the end of unit %0d", segment, index, unit));
          end
          remaining -= (available < remaining) ? available : remaining;
          unit++;
          offset = 0;
        end
      end
      if (whole) kept++;
      else discarded++;
    end
  endtask

  task automatic start_segment(input int segment);
    unit_segment = segment;
    map_segment = segment;
    unit_entry = 0;
    unit_repeat = 0;
    unit_words = 0;
    whole_units = 0;
    open_bytes = 0;
    map_count = 0;
    drive_segment = segment;
    drive_restart = 1'b1;
    $display("[%0t] segment %0d starts", $realtime, segment);
  endtask

  // check that each domain leaves reset on its synchronizer's second edge, or with the pins under scan_mode
  task automatic check_release(input bit scan);
    if (scan) begin
      #0.01;
      if (sec_ready !== 1'b1) fail("sec_ready still low just after the reset ends with scan_mode high");
      if (unit_valid !== 1'b1) fail("no abort marker on offer just after the reset ends with scan_mode high");
      repeat (16) @(posedge clk_core);
      wait_quiet();
      scan_mode = 1'b0;
      $display("[%0t] scan_mode low", $realtime);
    end else begin
      fork
        begin
          @(posedge clk_core);
          #0.01;
          if (sec_ready !== 1'b0) fail("sec_ready high one core edge after the reset ends");
          @(posedge clk_core);
          #0.01;
          if (sec_ready !== 1'b1) fail("sec_ready still low two core edges after the reset ends");
        end
        begin
          @(posedge clk_unit);
          #0.01;
          if (unit_valid !== 1'b0) fail("unit_valid high one unit edge after the reset ends");
          @(posedge clk_unit);
          #0.01;
          if (unit_valid !== 1'b1) fail("no abort marker on offer two unit edges after the reset ends");
        end
      join
    end
  endtask

  task automatic release_reset(input int hold, input bit scan);
    repeat (hold) @(posedge clk_core);
    wait_quiet();
    rst_core_n = 1'b1;
    rst_unit_n = 1'b1;
    unit_stall = 1'b0;
    if (sec_valid !== 1'b1) fail("no sector word on offer as the reset ends");
    $display("[%0t] reset released with the next packet's first word offered", $realtime);
    fork
      check_release(scan);
    join_none
  endtask

  longint record_cycle = -1;

  task automatic wait_cut_condition(input int segment);
    longint idle_since;
    bit reached;
    reached = 1'b0;
    idle_since = -1;
    while (!reached) begin
      @(posedge clk_core);
      #0.01;
      case (seg_cut[segment])
        CUT_AFTER_WORDS: reached = segment_accepted >= longint'(seg_param[segment]);
        CUT_AFTER_RECORD: reached = map_count > seg_param[segment];
        CUT_FIFO_FULL: begin
          if (unit_words > 0) unit_stall = 1'b1;
          reached = unit_stall && stall_run >= seg_param[segment];
        end
        CUT_UNIT_WORDS: reached = unit_stall && map_count >= seg_records_needed[segment];
        CUT_AT_RECORD: reached = (map_valid === 1'b1) && (map_count == seg_param[segment]);
        default: fail($sformatf("segment %0d: unknown cut kind %0d", segment, seg_cut[segment]));
      endcase
      if (drive_done && idle_since < 0) idle_since = core_cycle;
      if (idle_since >= 0 && core_cycle - idle_since > CUT_WAIT_LIMIT) begin
        fail($sformatf("segment %0d: reset condition (kind %0d) never reached", segment, seg_cut[segment]));
      end
    end
    if (seg_cut[segment] == CUT_AFTER_RECORD) repeat (2) @(posedge clk_core);
    if (seg_cut[segment] == CUT_AT_RECORD) record_cycle = core_cycle;

    // let the held unit's words settle in the FIFO
    if (seg_cut[segment] == CUT_UNIT_WORDS) begin
      repeat (HELD_WORDS_SETTLE) @(posedge clk_core);
      if (map_count != seg_records_needed[segment]) begin
        fail($sformatf("segment %0d: %0d records while the unit port was held, the case expects %0d", segment,
                       map_count, seg_records_needed[segment]));
      end
    end
  endtask

  task automatic cut_segment(input int segment);
    int kept;
    int discarded;
    int waited;
    string pin_name;
    pin_name = seg_pin[segment] == PIN_UNIT ? "rst_unit_n" : "rst_core_n";

    // raise scan_mode a cycle ahead, which changes nothing while the pins are high
    if (seg_scan[segment]) begin
      wait_quiet();
      scan_mode = 1'b1;
      $display("[%0t] scan_mode high", $realtime);
      @(posedge clk_core);
    end

    // assert the reset while a word is offered
    waited = 0;
    wait_quiet();
    while (sec_valid !== 1'b1 && waited < 200) begin
      @(posedge clk_core);
      waited++;
      wait_quiet();
    end
    if (sec_valid !== 1'b1) fail("no sector word on offer to cut with a reset");
    $display("[%0t] %s asserted with a word offered (sec_ready %b), segment %0d: %0d words taken, %0d of %0d unit words, %0d of %0d records",
             $realtime, pin_name, sec_ready, segment, segment_accepted, unit_words, seg_unit_words[segment], map_count,
             seg_records[segment]);
    drive_pin(seg_pin[segment], 1'b0);
    check_closed(pin_name);
    if (seg_cut[segment] == CUT_AT_RECORD) begin
      if (core_cycle != record_cycle) fail($sformatf("segment %0d: the reset missed the record's cycle", segment));
      $display("[%0t] %s asserted in the cycle of record %0d", $realtime, pin_name, map_count);
    end

    // apply the receiver's rule to what came out before the reset
    apply_abort_rule(segment, kept, discarded);
    $display("[%0t] segment %0d cut: %0d whole units, %0d records kept, %0d discarded", $realtime, segment,
             whole_units, kept, discarded);
    if (discarded < seg_min_discards[segment]) begin
      fail($sformatf("segment %0d: %0d records discarded, the case needs at least %0d", segment, discarded,
                     seg_min_discards[segment]));
    end
    if (seg_max_discards[segment] != NOT_CHECKED && discarded > seg_max_discards[segment]) begin
      fail($sformatf("segment %0d: %0d records discarded, the case allows %0d", segment, discarded,
                     seg_max_discards[segment]));
    end
    if (seg_units_at_cut[segment] != NOT_CHECKED && whole_units != seg_units_at_cut[segment]) begin
      fail($sformatf("segment %0d: %0d whole units received before the reset, the case expects %0d", segment,
                     whole_units, seg_units_at_cut[segment]));
    end

    start_segment(segment + 1);
    release_reset(seg_hold[segment], seg_scan[segment]);
  endtask

  task automatic finish_segment(input int segment);
    int kept;
    int discarded;
    while (!(drive_done && unit_entry == seg_unit_entries[segment] && map_count == seg_records[segment])) begin
      @(posedge clk_core);
    end
    $display("[%0t] segment %0d complete: %0d unit words, %0d records", $realtime, segment, unit_words, map_count);

    // nothing more may come out
    repeat (600) @(posedge clk_core);
    apply_abort_rule(segment, kept, discarded);
    if (discarded != 0 || open_bytes != 0) begin
      fail($sformatf("segment %0d: after the final flush %0d records lie outside whole units, %0d bytes open",
                     segment, discarded, open_bytes));
    end
  endtask

  initial begin
    int cycles;
    $timeformat(-9, 3, " ns", 12);
    load_case();
    $display("test %s from %s: core clock %0.3f ns, unit clock %0.3f ns", test_name, case_file, core_period,
             UNIT_PERIOD);

    // power-on reset of both pins, first word already on offer
    #(0.6);
    wait_quiet();
    rst_core_n = 1'b0;
    rst_unit_n = 1'b0;
    armed = 1'b1;
    check_closed("power-on reset");
    last_progress = core_cycle;
    start_segment(0);
    release_reset(10, 1'b0);

    for (int segment = 0; segment < segment_count; segment++) begin
      if (seg_cut[segment] == CUT_NONE) begin
        if (segment != segment_count - 1) fail($sformatf("segment %0d has no reset after it", segment));
        finish_segment(segment);
      end else begin
        wait_cut_condition(segment);
        cut_segment(segment);
      end
    end

    // summary
    $display("run %s: %0d sectors taken, %0d unit words, %0d records, %0d core cycles", test_name,
             sectors_accepted, total_unit_words, total_records, core_cycle);
    if (hunts_checked() > 0) begin
      $display("%0d words taken in the checked spans of %0d hunts", hunt_words, hunts_checked());
    end
    if (expect_backpressure) begin
      $display("longest sec_ready stall with a word offered: %0d cycles", longest_stall);
      if (longest_stall < 64) fail($sformatf("sec_ready never held off the source (longest stall %0d)", longest_stall));
    end
    if (figure_enable) begin
      if (figure_sectors == 0) fail("workload took no sector");
      cycles = int'((figure_last - figure_first + 1 + figure_sectors - 1) / figure_sectors);
      $display("workload: %0d sectors in %0d cycles, %0.1f bytes per record", figure_sectors,
               figure_last - figure_first + 1, real'(record_bytes) / real'(total_records));
      $display("FIGURE cycles_per_sector %0d", cycles);
      $display("FIGURE workload_start_ns %0d", int'(figure_start_ns));
      $display("FIGURE workload_end_ns %0d", int'(figure_end_ns));
      if (cycles > 1024) fail($sformatf("%0d cycles per sector, above 1024", cycles));
    end
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
