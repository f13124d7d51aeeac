// Unit packer

module cp_packer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  enc_valid,
  input  logic [63:0]           enc_bits,
  input  logic [6:0]            enc_nbits,
  input  logic                  enc_first,
  input  logic                  enc_last,
  input  logic                  enc_marker,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cp_pkg::cp_desc_t      enc_desc,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                  pack_stall,
  output logic                  pack_marker,

  output logic                  fifo_wr_en,
  output logic [63:0]           fifo_wr_data,
  output logic                  fifo_wr_last,
  input  logic                  fifo_wr_full,

  output logic                  rec_valid,
  output logic [95:0]           rec_data
);

  // The ingress decides each beat a cycle ahead from pack_stall, so the queue keeps room for the beat already
  // decided and one more, two words each
  localparam int QUEUE_WORDS = 6;
  localparam int BEAT_WORDS  = 2;

  // Running position: unit, word in unit, bits in the open word
  logic [63:0] partial;
  logic [5:0]  bit_fill;
  logic [12:0] word_index;
  logic [23:0] unit_number;
  logic [12:0] last_index;
  logic        flushing;

  // Word queue in front of the unit FIFO
  logic [63:0] queue_data [QUEUE_WORDS];
  logic        queue_last [QUEUE_WORDS];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  tail_plus1;
  logic [2:0]  tail_plus2;

  logic beat;
  logic unit_open;

  assign beat      = advance & enc_valid;
  assign unit_open = (word_index != 13'd0) | (bit_fill != 6'd0);

  // Add the beat's bits, rounding up to a byte at the sector end
  logic [7:0] total;

  always_comb begin
    total = 8'(bit_fill) + 8'(enc_nbits) + (enc_last ? 8'd7 : 8'd0);
    if (enc_last) begin
      total[2:0] = 3'd0;
    end
  end

  // Append at the fill point. The shifter selects come from a copy of
  // bit_fill so that the one-cycle offset loop drives only the adder.
  logic [127:0] window;
  logic [5:0]   shift_fill;

  assign window = {64'd0, partial} | ({64'd0, enc_bits} << shift_fill);

  // Pad one word per cycle while flushing and the queue has room
  logic pad;

  assign pad = flushing & (queue_count != 3'(QUEUE_WORDS));

  // Words completed this cycle
  logic [1:0] push_count;

  always_comb begin
    if (beat) begin
      push_count = total[7:6];
    end else if (pad) begin
      push_count = 2'd1;
    end else begin
      push_count = 2'd0;
    end
  end

  // Mark the unit's last word
  logic [12:0] index_plus1;
  logic        end_low;
  logic        end_high;

  assign index_plus1 = word_index + 13'd1;
  assign end_low     = (word_index == last_index);
  assign end_high    = (index_plus1 == last_index);

  // Step the word position
  logic [12:0] index_next;
  logic        unit_step;

  always_comb begin
    index_next = word_index;
    unit_step  = 1'b0;
    if (push_count == 2'd1) begin
      index_next = end_low ? 13'd0 : index_plus1;
      unit_step  = end_low;
    end else if (push_count == 2'd2) begin
      index_next = end_low ? 13'd1 : (end_high ? 13'd0 : word_index + 13'd2);
      unit_step  = end_low | end_high;
    end
  end

  // Position registers
  logic pack_clk;

  cp_clock_gate u_gate_pack (
    .clk         (clk),
    .enable      (beat | pad),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!rst_n) begin
      partial     <= '0;
      bit_fill    <= '0;
      shift_fill  <= '0;
      word_index  <= '0;
      unit_number <= '0;
    end else begin
      if (pad) begin
        partial    <= '0;
        bit_fill   <= '0;
        shift_fill <= '0;
      end else begin
        case (total[7:6])
          2'd0:    partial <= window[63:0];
          2'd1:    partial <= window[127:64];
          default: partial <= '0;
        endcase
        bit_fill   <= total[5:0];
        shift_fill <= total[5:0];
      end
      word_index  <= index_next;
      unit_number <= unit_number + 24'(unit_step);
    end
  end

  // Geometry of an empty unit comes from its first sector
  logic geometry_clk;

  cp_clock_gate u_gate_geometry (
    .clk         (clk),
    .enable      (beat & enc_first & ~unit_open),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    if (!rst_n) begin
      last_index <= 13'd6143;
    end else begin
      last_index <= {7'(enc_desc.cw_size * enc_desc.cw_count - 8'd1), 6'h3F};
    end
  end

  // Flush pads the open unit to its end
  logic flush_next;

  assign flush_next = (flushing & ~(pad & end_low)) | (beat & enc_marker & unit_open);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else begin
      flushing <= flush_next;
    end
  end

  // Queue writes
  logic pop;
  logic [2:0] count_next;

  assign pop        = (queue_count != 3'd0) & ~fifo_wr_full;
  assign count_next = queue_count + 3'(push_count) - 3'(pop);

  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic write_low;
    logic write_high;
    logic entry_clk;

    assign write_low  = (push_count != 2'd0) & (queue_tail == 3'(i));
    assign write_high = (push_count == 2'd2) & (tail_plus1 == 3'(i));

    cp_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (write_low | write_high),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [63:0] entry_data;
    logic        entry_last;

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_data <= '0;
        entry_last <= 1'b0;
      end else if (write_low) begin
        entry_data <= pad ? partial : window[63:0];
        entry_last <= end_low;
      end else begin
        entry_data <= window[127:64];
        entry_last <= end_high;
      end
    end

    assign queue_data[i] = entry_data;
    assign queue_last[i] = entry_last;
  end

  // Step the queue pointers modulo the queue length
  assign tail_plus1 = (queue_tail == 3'(QUEUE_WORDS - 1)) ? 3'd0 : queue_tail + 3'd1;
  assign tail_plus2 = (tail_plus1 == 3'(QUEUE_WORDS - 1)) ? 3'd0 : tail_plus1 + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pop) begin
        queue_head <= (queue_head == 3'(QUEUE_WORDS - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (push_count != 2'd0) begin
        queue_tail <= push_count[1] ? tail_plus2 : tail_plus1;
      end
      queue_count <= count_next;
    end
  end

  assign fifo_wr_en   = pop;
  // Read the queue at its head; indexes 6 and 7 never occur and read entry 0
  always_comb begin
    fifo_wr_data = queue_data[0];
    fifo_wr_last = queue_last[0];
    for (int i = 1; i < QUEUE_WORDS; i++) begin
      if (queue_head == 3'(i)) begin
        fifo_wr_data = queue_data[i];
        fifo_wr_last = queue_last[i];
      end
    end
  end

  // Stall before two more beats could overrun the queue, and for the whole flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_stall <= 1'b0;
    end else begin
      pack_stall <= flush_next | (count_next > 3'(QUEUE_WORDS - 2 * BEAT_WORDS));
    end
  end

  // A marker at the packer may start a flush in its beat, which pack_stall shows a cycle too late for the
  // ingress, so the ingress holds back the beat after it
  assign pack_marker = enc_valid & enc_marker;

  // Where the sector starts
  logic        start_clk;
  logic [23:0] start_unit;
  logic [15:0] start_byte;

  cp_clock_gate u_gate_start (
    .clk         (clk),
    .enable      (beat & enc_first),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      start_unit <= '0;
      start_byte <= '0;
    end else begin
      start_unit <= unit_number;
      start_byte <= {word_index, bit_fill[5:3]};
    end
  end

  // Sector length in bits, rounded to bytes with the last beat
  logic        length_clk;
  logic [15:0] sector_bits;
  logic [15:0] bits_sum;

  assign bits_sum = (enc_first ? 16'd0 : sector_bits) + 16'(enc_nbits);

  cp_clock_gate u_gate_length (
    .clk         (clk),
    .enable      (beat),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (length_clk)
  );

  always_ff @(posedge length_clk) begin
    if (!rst_n) begin
      sector_bits <= '0;
    end else begin
      sector_bits <= bits_sum;
    end
  end

  logic        bytes_clk;
  logic [12:0] sector_bytes;

  cp_clock_gate u_gate_bytes (
    .clk         (clk),
    .enable      (beat & enc_last),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    if (!rst_n) begin
      sector_bytes <= '0;
    end else begin
      sector_bytes <= bits_sum[15:3] + 13'(bits_sum[2:0] != 3'd0);
    end
  end

  // Record of every good sector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= beat & enc_last & ~enc_desc.bad;
    end
  end

  // The encoder holds the address until the next sector ends, so it is
  // still valid in the cycle after the last beat
  assign rec_data = {3'd0, sector_bytes, start_byte, start_unit, enc_desc.lba};

endmodule
