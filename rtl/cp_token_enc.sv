// Token encoder

module cp_token_enc (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  res_data,
  input  logic                  res_marker,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]            res_word,
  input  cp_pkg::cp_desc_t      res_desc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  res_first,
  input  logic                  res_last,
  input  logic [31:0]           res_bytes,
  input  logic [3:0]            res_match_valid,
  input  logic [3:0][11:0]      res_match_offset,
  input  logic [3:0][4:0]       res_match_length,

  output logic                  enc_valid,
  output logic [63:0]           enc_bits,
  output logic [6:0]            enc_nbits,
  output logic                  enc_first,
  output logic                  enc_last,
  output logic                  enc_marker,
  output cp_pkg::cp_desc_t      enc_desc
);

  // One word of parse results waiting for its literal-run lengths
  typedef struct packed {
    logic        data;
    logic        first;
    logic        last;
    logic        marker;
    logic [3:0]  literal;
    logic [3:0]  start;
    logic        flush;
    logic [23:0] token;
    logic [31:0] bytes;
  } slot_t;

  logic sector_start;
  logic sector_end;

  assign sector_start = res_data & res_first;
  assign sector_end   = res_data & res_last;

  // Clock gates
  logic beat_clk;
  logic open_clk;
  logic close_clk;

  cp_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  cp_clock_gate u_gate_open (
    .clk         (clk),
    .enable      (advance & sector_start),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (open_clk)
  );

  cp_clock_gate u_gate_close (
    .clk         (clk),
    .enable      (advance & sector_end),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (close_clk)
  );

  // Parse state carried between words
  logic [3:0]  match_cover;
  logic        match_open;
  logic [11:0] match_offset;
  logic [11:0] match_length;
  logic        literal_tail;
  logic [3:0]  run_index;

  // Restart the parse at each sector
  logic [3:0] skip;
  logic       open_in;

  assign skip    = sector_start ? 4'd0 : match_cover;
  assign open_in = match_open & ~sector_start;

  // Classify the four positions
  logic [3:0] uncovered;
  logic [3:0] first_free;
  logic [3:0] candidate;
  logic [3:0] taken;
  logic [3:0] literal;

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int k = 0; k < 4; k++) begin
      uncovered[k] = (skip <= 4'(k));
      candidate[k] = uncovered[k] & res_match_valid[k];
      taken[k]     = candidate[k] & ~earlier;
      literal[k]   = res_data & uncovered[k] & ~candidate[k] & ~earlier;
      earlier      = earlier | candidate[k];
    end
    first_free = uncovered & ~{uncovered[2:0], 1'b0};
  end

  // Select the match taken in this word
  logic        has_match;
  logic [1:0]  take_index;
  logic [11:0] take_offset;
  logic [4:0]  take_length;

  always_comb begin
    take_index  = 2'd0;
    take_offset = '0;
    take_length = '0;
    for (int k = 0; k < 4; k++) begin
      if (taken[k]) begin
        take_index  = 2'(k);
        take_offset = res_match_offset[k];
        take_length = res_match_length[k];
      end
    end
  end

  assign has_match = |candidate;

  // Extend the open match or flush it before the first free position
  logic merge;
  logic flush;

  logic [3:0] same_offset;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      same_offset[k] = (res_match_offset[k] == match_offset);
    end
  end

  assign merge = open_in & |(first_free & candidate & same_offset);

  // Add the length at the first free position before knowing whether it merges
  logic [11:0] merged_length;

  assign merged_length = match_length + 12'(res_match_length[skip[1:0]]);
  assign flush = res_data & open_in & uncovered[3] & ~merge;

  // Number literal runs modulo 16 from the start of each stretch
  logic       continuing;
  logic [3:0] run_base;
  logic [3:0] run_at [4];
  logic [3:0] start;

  assign continuing = literal_tail & ~sector_start;
  assign run_base   = continuing ? run_index + 4'd1 : 4'd0 - skip;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      run_at[k] = run_base + 4'(k);
      start[k]  = literal[k] & (run_at[k] == 4'd0);
    end
  end

  // Next parse state
  logic [3:0]  match_cover_next;
  logic        open_next;
  logic [11:0] offset_next;
  logic [11:0] length_next;

  always_comb begin
    if (has_match) begin
      match_cover_next  = 4'(take_index) + 4'(take_length - 5'd4);
      open_next   = 1'b1;
      offset_next = take_offset;
      length_next = merge ? merged_length : 12'(take_length - 5'd4);
    end else begin
      match_cover_next  = uncovered[3] ? 4'd0 : skip - 4'd4;
      open_next   = open_in & ~flush;
      offset_next = match_offset;
      length_next = match_length;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      match_cover        <= '0;
      match_open   <= 1'b0;
      match_offset <= '0;
      match_length <= '0;
      literal_tail <= 1'b0;
      run_index    <= '0;
    end else begin
      match_cover        <= match_cover_next;
      match_open   <= open_next;
      match_offset <= offset_next;
      match_length <= length_next;
      literal_tail <= literal[3];
      run_index    <= run_at[3];
    end
  end

  // Sector descriptor and final match, kept until the sector leaves
  logic [3:0]  open_size;
  logic [3:0]  open_count;
  logic [39:0] close_lba;
  logic        close_bad;
  logic        final_valid;
  logic [23:0] final_token;

  always_ff @(posedge open_clk) begin
    if (!rst_n) begin
      open_size  <= 4'd8;
      open_count <= 4'd12;
    end else begin
      open_size  <= res_desc.cw_size;
      open_count <= res_desc.cw_count;
    end
  end

  always_ff @(posedge close_clk) begin
    if (!rst_n) begin
      close_lba   <= '0;
      close_bad   <= 1'b0;
      final_valid <= 1'b0;
      final_token <= '0;
    end else begin
      close_lba   <= res_desc.lba;
      close_bad   <= res_desc.bad;
      final_valid <= open_next;
      final_token <= {length_next, offset_next};
    end
  end

  // Geometry is read with enc_first, the address and bad flag with enc_last
  assign enc_desc = '{
    lba:      close_lba,
    enable:   1'b0,
    depth:    3'd0,
    cw_size:  open_size,
    cw_count: open_count,
    bad:      close_bad
  };

  // Hold four words of lookahead
  slot_t slot [1:4];
  slot_t slot_in;

  assign slot_in = '{
    data:    res_data,
    first:   sector_start,
    last:    sector_end,
    marker:  res_marker,
    literal: literal,
    start:   start,
    flush:   flush,
    token:   {match_length, match_offset},
    bytes:   res_bytes
  };

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        slot[i] <= '0;
      end
    end else begin
      slot[4] <= slot_in;
      for (int i = 1; i < 4; i++) begin
        slot[i] <= slot[i+1];
      end
    end
  end

  // Find where each token of the next word starts, one beat ahead of the layout
  logic [4:0][6:0] offset_ahead;
  logic [6:0]      count_ahead;
  logic [4:0][6:0] token_offset;
  logic [6:0]      token_count;

  always_comb begin
    logic [6:0] offset;
    offset = slot[2].flush ? 7'd25 : 7'd0;
    for (int k = 0; k < 4; k++) begin
      offset_ahead[k] = offset;
      if (slot[2].literal[k]) begin
        offset = offset + (slot[2].start[k] ? 7'd13 : 7'd8);
      end
    end
    offset_ahead[4] = offset;
    count_ahead     = offset + ((slot[2].last & final_valid) ? 7'd25 : 7'd0);
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      token_offset <= '0;
      token_count  <= '0;
    end else begin
      token_offset <= offset_ahead;
      token_count  <= count_ahead;
    end
  end

  // Lay out one word's tokens, leaving the run lengths blank
  logic [61:0]     layout_bits;
  logic [3:0][5:0] layout_header;

  always_comb begin
    layout_bits = slot[1].flush ? 62'({slot[1].token, 1'b1}) : '0;
    for (int k = 0; k < 4; k++) begin
      layout_header[k] = 6'(token_offset[k] + 7'd1);
      if (slot[1].literal[k]) begin
        if (slot[1].start[k]) begin
          layout_bits = layout_bits | (62'({slot[1].bytes[8*k +: 8], 5'b0}) << token_offset[k]);
        end else begin
          layout_bits = layout_bits | (62'(slot[1].bytes[8*k +: 8]) << token_offset[k]);
        end
      end
    end
    if (slot[1].last & final_valid) begin
      layout_bits = layout_bits | (62'({final_token, 1'b1}) << token_offset[4]);
    end
  end

  // Laid-out word
  logic [61:0]     word_bits;
  logic [6:0]      word_count;
  logic [3:0][5:0] word_header;
  logic [3:0]      word_start;
  logic [3:0]      word_literal;
  logic            word_first;
  logic            word_last;
  logic            word_marker;

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      word_bits    <= '0;
      word_count   <= '0;
      word_header  <= '0;
      word_start   <= '0;
      word_literal <= '0;
      word_first   <= 1'b0;
      word_last    <= 1'b0;
      word_marker  <= 1'b0;
    end else begin
      word_bits    <= layout_bits;
      word_count   <= token_count;
      word_header  <= layout_header;
      word_start   <= slot[1].start;
      word_literal <= slot[1].literal;
      word_first   <= slot[1].first;
      word_last    <= slot[1].last;
      word_marker  <= slot[1].marker;
    end
  end

  // Literal flags of the next 19 positions, cut at the sector end
  logic [19:0] lookahead;
  logic [3:0]  same_sector;

  assign same_sector[0] = ~word_last;
  assign same_sector[1] = same_sector[0] & ~slot[1].last;
  assign same_sector[2] = same_sector[1] & ~slot[2].last;
  assign same_sector[3] = same_sector[2] & ~slot[3].last;

  assign lookahead = {
    slot[4].literal & {4{same_sector[3]}},
    slot[3].literal & {4{same_sector[2]}},
    slot[2].literal & {4{same_sector[1]}},
    slot[1].literal & {4{same_sector[0]}},
    word_literal
  };

  function automatic logic [3:0] ones_before_zero(input logic [14:0] flags);
    ones_before_zero = 4'd15;
    for (int i = 14; i >= 0; i--) begin
      if (!flags[i]) begin
        ones_before_zero = 4'(i);
      end
    end
  endfunction

  // Fill in each run header with its length less one
  logic [61:0] header_bits;

  always_comb begin
    header_bits = '0;
    for (int k = 0; k < 4; k++) begin
      if (word_start[k]) begin
        header_bits = header_bits | (62'(ones_before_zero(lookahead[k+1 +: 15])) << word_header[k]);
      end
    end
  end

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      enc_valid  <= 1'b0;
      enc_bits   <= '0;
      enc_nbits  <= '0;
      enc_first  <= 1'b0;
      enc_last   <= 1'b0;
      enc_marker <= 1'b0;
    end else begin
      enc_valid  <= (word_count != 7'd0) | word_first | word_last | word_marker;
      enc_bits   <= {2'b00, word_bits | header_bits};
      enc_nbits  <= word_count;
      enc_first  <= word_first;
      enc_last   <= word_last;
      enc_marker <= word_marker;
    end
  end

endmodule
