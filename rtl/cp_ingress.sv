// Sector ingress and beat issue

module cp_ingress
  import cp_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  input  logic              sec_valid,
  output logic              sec_ready,
  input  logic [31:0]       sec_data,
  input  logic              sec_last,
  input  logic              sec_cfg,
  input  logic [39:0]       sec_lba,

  input  logic              pack_stall,
  input  logic              pack_marker,
  output logic              advance,

  output logic [3:0]        hash_valid,
  output logic [3:0][8:0]   hash_bucket,
  output logic [3:0][3:0]   hash_tag,

  output logic              bank_first,
  output logic [9:0]        bank_word,
  output logic              bank_parity,
  output logic [2:0]        bank_depth,

  output logic              lane_row_done,
  output logic              lane_enable,
  output logic [127:0]      hist_row,
  output logic [7:0]        hist_index,
  output logic [407:0]      verify_window,
  output logic [9:0]        verify_word,

  output logic              res_data,
  output logic              res_marker,
  output logic [9:0]        res_word,
  output logic              res_first,
  output logic              res_last,
  output cp_desc_t          res_desc,
  output logic [31:0]       res_bytes
);

  // Window positions of each stage
  localparam int HASH_STAGE   = CP_HASH_BEATS;
  localparam int BANK_STAGE   = HASH_STAGE + CP_XBAR_BEATS;
  localparam int CAND_STAGE   = BANK_STAGE + CP_BANK_BEATS;
  localparam int DEPTH_STAGE  = CAND_STAGE - 1;
  localparam int VERIFY_STAGE = CAND_STAGE + 1;
  localparam int RESULT_STAGE = CP_FRONT_BEATS;

  // The verify stage compares bytes from 32 behind to 18 ahead of its word
  localparam int WINDOW_WORDS = VERIFY_STAGE + 9;

  localparam int DRAIN_BITS = $clog2(CP_DRAIN_BEATS + 1);

  function automatic logic [2:0] limit_depth(input logic [2:0] value);
    if (value == 3'd0) begin
      return 3'd1;
    end else if (int'(value) > WAYS) begin
      return 3'(WAYS);
    end
    return value;
  endfunction

  function automatic logic [3:0] limit_size(input logic [3:0] value);
    if (value == 4'd0 || value > 4'd8) begin
      return 4'd8;
    end
    return value;
  endfunction

  function automatic logic [3:0] limit_count(input logic [3:0] value);
    if (value == 4'd0 || value > 4'd12) begin
      return 4'd12;
    end
    return value;
  endfunction

  // Skid buffer of three words. Each beat is decided a cycle ahead from the words left after this cycle's pop,
  // so at full rate two words wait here and a beat is decided in every cycle.
  localparam int SKID_WORDS = 3;

  typedef struct packed {
    logic [39:0] lba;
    logic        cfg;
    logic        last;
    logic [31:0] data;
  } skid_entry_t;

  skid_entry_t entries [SKID_WORDS];
  skid_entry_t head;
  skid_entry_t next_head;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [1:0]  skid_left;
  logic [1:0]  skid_head;
  logic [1:0]  skid_head_next;
  logic [1:0]  skid_tail;
  logic        ready_q;
  logic        push;
  logic        pop;

  function automatic logic [1:0] skid_step(input logic [1:0] index);
    return (index == 2'(SKID_WORDS - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  // The port closes from the reset pins, and the skid takes words by the synchronized reset, so that the pins
  // reach no register or clock gate here but through the synchronizer
  assign sec_ready       = ready_q & port_rst_n;
  assign push            = sec_valid & ready_q & rst_n;
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);
  assign skid_left       = skid_count - 2'(pop);
  assign skid_head_next  = pop ? skid_step(skid_head) : skid_head;

  for (genvar i = 0; i < SKID_WORDS; i++) begin : g_skid
    logic        gclk;
    skid_entry_t entry;

    cp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (skid_tail == 2'(i))),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= '{lba: sec_lba, cfg: sec_cfg, last: sec_last, data: sec_data};
      end
    end

    assign entries[i] = entry;
  end

  // Read the skid at the head now and after the pop; index 3 never occurs and reads entry 0
  always_comb begin
    case (skid_head)
      2'd1:    head = entries[1];
      2'd2:    head = entries[2];
      default: head = entries[0];
    endcase
  end

  always_comb begin
    case (skid_head_next)
      2'd1:    next_head = entries[1];
      2'd2:    next_head = entries[2];
      default: next_head = entries[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head  <= '0;
      skid_tail  <= '0;
      ready_q    <= 1'b1;
    end else begin
      skid_count <= skid_count_next;
      skid_head  <= skid_head_next;
      skid_tail  <= push ? skid_step(skid_tail) : skid_tail;
      ready_q    <= (skid_count_next != 2'(SKID_WORDS));
    end
  end

  // Packet state
  logic [9:0] word_index;
  logic       in_sector;
  logic       parity;
  logic       bad_seen;
  logic       last_bad;

  logic       cfg_enable;
  logic [2:0] cfg_depth;
  logic [3:0] cfg_size;
  logic [3:0] cfg_count;

  logic [39:0] desc_lba;
  logic        desc_enable;
  logic [2:0]  desc_depth;
  logic [3:0]  desc_size;
  logic [3:0]  desc_count;

  logic [DRAIN_BITS-1:0] drain_left;

  assign in_sector = (word_index != 10'd0);

  // Beat of this cycle, decided in the cycle before
  logic data_q;
  logic marker_q;
  logic drain_q;
  logic advance_q;

  logic       data_beat;
  logic       marker_beat;
  logic       drain_beat;
  logic       head_config;
  logic       hunt;
  logic       drop;
  logic [3:0] new_size;
  logic [3:0] new_count;
  logic       new_marker;
  logic       config_take;
  logic       last_word;

  assign data_beat   = data_q;
  assign marker_beat = marker_q;
  assign drain_beat  = drain_q;
  assign advance     = advance_q;

  // Take configuration words that need no beat at once, and the marker's word with its beat
  assign head_config = (skid_count != 2'd0) & ~in_sector & head.cfg;
  assign new_size    = limit_size(head.data[7:4]);
  assign new_count   = limit_count(head.data[11:8]);
  assign new_marker  = head.data[12] | (new_size != cfg_size) | (new_count != cfg_count);
  assign config_take = head_config & (~new_marker | marker_beat);
  assign last_word   = data_beat & (word_index == 10'd1023);

  // Drop data words in the hunt, whatever the packer does
  assign drop = (skid_count != 2'd0) & hunt & ~head.cfg;
  assign pop  = data_beat | config_take | drop;

  // State after this cycle's word, for the next cycle's decision
  logic                  in_sector_next;
  logic                  hunt_next;
  logic [DRAIN_BITS-1:0] drain_next;
  logic [3:0]            cfg_size_next;
  logic [3:0]            cfg_count_next;

  assign in_sector_next = data_beat ? (word_index != 10'd1023) : in_sector;
  assign cfg_size_next  = config_take ? new_size : cfg_size;
  assign cfg_count_next = config_take ? new_count : cfg_count;

  // Classify the word that heads the skid buffer after the pop, without the word pushed in this cycle
  logic       next_word;
  logic       next_config;
  logic [3:0] next_size;
  logic [3:0] next_count;
  logic       next_marker;
  logic       next_stall;

  assign next_word   = (skid_left != 2'd0) & ~hunt_next & (in_sector_next | ~next_head.cfg);
  assign next_config = (skid_left != 2'd0) & ~in_sector_next & next_head.cfg;
  assign next_size   = limit_size(next_head.data[7:4]);
  assign next_count  = limit_count(next_head.data[11:8]);
  assign next_marker = next_head.data[12] | (next_size != cfg_size_next) | (next_count != cfg_count_next);

  // The packer's stall leaves room for the beat decided now, and the beat after a marker waits for its flush
  assign next_stall = pack_stall | (advance & pack_marker);

  // Decide the next beat, sector words first
  logic data_d;
  logic marker_d;
  logic drain_d;

  assign data_d   = next_word & ~next_stall;
  assign marker_d = next_config & next_marker & ~next_stall;
  assign drain_d  = ~in_sector_next & (drain_next != '0) & ~next_word & ~(next_config & next_marker) & ~next_stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q    <= 1'b0;
      marker_q  <= 1'b0;
      drain_q   <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      data_q    <= data_d;
      marker_q  <= marker_d;
      drain_q   <= drain_d;
      advance_q <= data_d | marker_d | drain_d;
    end
  end

  // Configuration registers
  logic config_clk;

  cp_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_take),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_depth  <= 3'(WAYS);
      cfg_size   <= 4'd8;
      cfg_count  <= 4'd12;
    end else begin
      cfg_enable <= head.data[0];
      cfg_depth  <= limit_depth(head.data[3:1]);
      cfg_size   <= new_size;
      cfg_count  <= new_count;
    end
  end

  // Word count and sector checks
  logic word_clk;

  cp_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_beat),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_index <= '0;
      parity     <= 1'b0;
      bad_seen   <= 1'b0;
      last_bad   <= 1'b0;
    end else begin
      word_index <= word_index + 10'd1;
      parity     <= parity ^ ~in_sector;
      bad_seen   <= (in_sector & bad_seen) | head.last;
      if (word_index == 10'd1023) begin
        last_bad <= bad_seen | ~head.last;
      end
    end
  end

  // Slip detection and hunt
  logic       slip_valid;
  logic [9:0] slip_word;
  logic       slip_repeat;
  logic       first_early;

  assign first_early = data_beat & head.last & (word_index != 10'd1023) & ~(in_sector & bad_seen);

  // The recorded index is overwritten at the first early sec_last, long before word 1,023 decides the
  // hunt, so the comparison is kept in slip_repeat. Plain enables, so that no gated clock is added.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_word   <= '0;
      slip_repeat <= 1'b0;
    end else if (first_early) begin
      slip_word   <= word_index;
      slip_repeat <= slip_valid & (slip_word == word_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_valid <= 1'b0;
    end else if (last_word) begin
      slip_valid <= bad_seen & ~head.last;
    end
  end

  // Enter on the last word of a slipped sector, leave on a configuration word or a dropped sec_last
  assign hunt_next = (last_word | config_take | (drop & head.last)) ? (last_word & bad_seen & ~head.last & slip_repeat)
                                                                     : hunt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt <= 1'b0;
    end else begin
      hunt <= hunt_next;
    end
  end

  // Descriptor of the sector in hand
  logic desc_clk;

  cp_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (data_beat & ~in_sector),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      desc_lba    <= '0;
      desc_enable <= 1'b0;
      desc_depth  <= '0;
      desc_size   <= '0;
      desc_count  <= '0;
    end else begin
      desc_lba    <= head.lba;
      desc_enable <= cfg_enable;
      desc_depth  <= cfg_depth;
      desc_size   <= cfg_size;
      desc_count  <= cfg_count;
    end
  end

  // Drain count
  always_comb begin
    if (last_word | marker_beat) begin
      drain_next = DRAIN_BITS'(CP_DRAIN_BEATS);
    end else if (drain_beat) begin
      drain_next = drain_left - DRAIN_BITS'(1);
    end else begin
      drain_next = drain_left;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_left <= '0;
    end else begin
      drain_left <= drain_next;
    end
  end

  // Byte window and beat information, shifted on every beat
  logic beat_clk;

  cp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  logic [WINDOW_WORDS-1:0][31:0] window;
  logic [RESULT_STAGE:0]         beat_data;
  logic [RESULT_STAGE:0]         beat_marker;
  logic [RESULT_STAGE:0][9:0]    beat_word;
  logic [BANK_STAGE:0]           beat_parity;
  logic [CAND_STAGE:0]           beat_enable;
  logic [DEPTH_STAGE:0][2:0]     beat_depth;

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      window      <= '0;
      beat_data   <= '0;
      beat_marker <= '0;
      beat_word   <= '0;
      beat_parity <= '0;
      beat_enable <= '0;
      beat_depth  <= '0;
    end else begin
      window      <= {window[WINDOW_WORDS-2:0], head.data};
      beat_data   <= {beat_data[RESULT_STAGE-1:0], data_beat};
      beat_marker <= {beat_marker[RESULT_STAGE-1:0], marker_beat};
      beat_word   <= {beat_word[RESULT_STAGE-1:0], word_index};
      beat_parity <= {beat_parity[BANK_STAGE-1:0], parity ^ ~in_sector};
      beat_enable <= {beat_enable[CAND_STAGE-1:0], in_sector ? desc_enable : cfg_enable};
      beat_depth  <= {beat_depth[DEPTH_STAGE-1:0], in_sector ? desc_depth : cfg_depth};
    end
  end

  // Hash the four positions of a word once the next word is in
  logic [63:0] hash_bytes;

  assign hash_bytes = {window[HASH_STAGE-2], window[HASH_STAGE-1]};

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      hash_valid  <= '0;
      hash_bucket <= '0;
      hash_tag    <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic [31:0] x;
        logic [12:0] h;
        x = hash_bytes[8*k +: 32];
        h = 13'(x ^ (x >> 11) ^ (x >> 21));
        hash_valid[k]  <= beat_data[HASH_STAGE-1] & ((k == 0) | (beat_word[HASH_STAGE-1] != 10'd1023));
        hash_bucket[k] <= h[12:4];
        hash_tag[k]    <= h[3:0];
      end
    end
  end

  // Stage taps
  assign bank_first  = beat_data[BANK_STAGE] & (beat_word[BANK_STAGE] == 10'd0);
  assign bank_word   = beat_word[BANK_STAGE];
  assign bank_parity = beat_parity[BANK_STAGE];
  assign bank_depth  = beat_depth[DEPTH_STAGE];
  assign lane_enable = beat_enable[CAND_STAGE];
  assign verify_word = beat_word[VERIFY_STAGE];

  // Rows complete on words 3, 7, 11 and so on
  assign lane_row_done = beat_data[CAND_STAGE] & (beat_word[CAND_STAGE][1:0] == 2'd3);

  // The last byte of the newest word is beyond every lane's reach
  for (genvar j = 0; j < 12; j++) begin : g_verify
    assign verify_window[32*j +: 32] = window[VERIFY_STAGE + 8 - j];
  end
  assign verify_window[407:384] = window[VERIFY_STAGE - 4][23:0];

  // Hold each completed history row until every lane has written it
  logic row_clk;

  cp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (advance & beat_data[CAND_STAGE-1] & (beat_word[CAND_STAGE-1][1:0] == 2'd3)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      hist_row   <= '0;
      hist_index <= '0;
    end else begin
      hist_row   <= {window[CAND_STAGE-1], window[CAND_STAGE], window[CAND_STAGE+1], window[CAND_STAGE+2]};
      hist_index <= beat_word[CAND_STAGE-1][9:2];
    end
  end

  // Results toward the encoder
  logic res_bad;

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      res_first <= 1'b0;
      res_last  <= 1'b0;
      res_bad   <= 1'b0;
    end else begin
      res_first <= beat_data[RESULT_STAGE-1] & (beat_word[RESULT_STAGE-1] == 10'd0);
      res_last  <= beat_data[RESULT_STAGE-1] & (beat_word[RESULT_STAGE-1] == 10'd1023);
      res_bad   <= beat_data[RESULT_STAGE-1] & (beat_word[RESULT_STAGE-1] == 10'd1023) & last_bad;
    end
  end

  logic        res_desc_clk;
  logic [39:0] res_lba;
  logic        res_enable;
  logic [2:0]  res_depth;
  logic [3:0]  res_size;
  logic [3:0]  res_count;

  cp_clock_gate u_res_desc_gate (
    .clk         (clk),
    .enable      (advance & beat_data[RESULT_STAGE-1] & (beat_word[RESULT_STAGE-1] == 10'd0)),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (res_desc_clk)
  );

  // The sector in hand still owns the descriptor, as the next one is 1,024 beats away
  always_ff @(posedge res_desc_clk) begin
    if (!rst_n) begin
      res_lba    <= '0;
      res_enable <= 1'b0;
      res_depth  <= '0;
      res_size   <= '0;
      res_count  <= '0;
    end else begin
      res_lba    <= desc_lba;
      res_enable <= desc_enable;
      res_depth  <= desc_depth;
      res_size   <= desc_size;
      res_count  <= desc_count;
    end
  end

  assign res_desc  = '{lba: res_lba, enable: res_enable, depth: res_depth, cw_size: res_size,
                       cw_count: res_count, bad: res_bad};
  assign res_data   = beat_data[RESULT_STAGE];
  assign res_marker = beat_marker[RESULT_STAGE];
  assign res_word   = beat_word[RESULT_STAGE];
  assign res_bytes  = window[RESULT_STAGE];

endmodule
