// Match lane

module cp_match_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         cand_valid,
  input  logic [11:0]  cand_pos,
  input  logic [11:0]  cand_offset,
  input  logic         cand_far,
  input  logic         row_done,
  input  logic         beat_enable,

  input  logic [127:0] hist_row,
  input  logic [7:0]   hist_index,

  input  logic [383:0] verify_window,
  input  logic [9:0]   verify_word,

  output logic         match_valid,
  output logic [11:0]  match_offset,
  output logic [4:0]   match_length
);

  logic gclk;

  cp_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Schedule the history write
  logic       pending;
  logic [1:0] pending_age;
  logic       row_pending;
  logic [1:0] row_age;
  logic       need_read;
  logic       write_row;
  logic       read_lost;

  assign row_pending  = row_done | pending;
  assign row_age      = row_done ? 2'd0 : pending_age;
  assign need_read    = cand_valid & beat_enable & cand_far;

  // A row may wait three beats for a free slot, then it takes the read slot
  assign write_row = row_pending & (~need_read | (row_age == 2'd3));
  assign read_lost = need_read & write_row;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      pending_age <= '0;
    end else begin
      pending     <= row_pending & ~write_row;
      pending_age <= row_age + 2'd1;
    end
  end

  logic [127:0] hist_data;

  cp_ram_hist u_hist (
    .clk   (clk),
    .ce    (advance & (need_read | write_row)),
    .we    (write_row),
    .addr  (write_row ? hist_index : cand_pos[11:4]),
    .wdata (hist_row),
    .rdata (hist_data)
  );

  // Verify stage
  logic        ver_valid;
  logic        ver_far;
  logic [3:0]  ver_phase;
  logic [11:0] ver_offset;
  logic [4:0]  ver_shift;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ver_valid  <= 1'b0;
      ver_far    <= 1'b0;
      ver_phase  <= '0;
      ver_offset <= '0;
      ver_shift  <= '0;
    end else begin
      ver_valid  <= cand_valid & beat_enable & ~read_lost;
      ver_far    <= cand_far;
      ver_phase  <= cand_pos[3:0];
      ver_offset <= cand_offset;
      ver_shift  <= 5'(6'd32 - cand_offset[5:0]);
    end
  end

  // Align the candidate bytes
  logic [127:0] far_bytes;
  logic [375:0] near_span;
  logic [127:0] near_bytes;
  logic [127:0] ahead_bytes;
  logic [127:0] behind_bytes;
  logic [11:0]  ver_pos;

  assign far_bytes    = hist_data >> {ver_phase, 3'b000};
  assign near_span    = verify_window[375:0];
  assign near_bytes   = 128'(near_span >> {ver_shift, 3'b000});
  assign ahead_bytes  = verify_window[383:256];
  assign behind_bytes = ver_far ? far_bytes : near_bytes;
  assign ver_pos      = {verify_word, 2'(LANE)};

  // Compare bytes and mask past the row or sector end
  logic [15:0] byte_fail;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_fail[i] = (behind_bytes[8*i +: 8] != ahead_bytes[8*i +: 8])
                   | (({1'b0, ver_phase} + 5'(i)) > 5'd15)
                   | (({1'b0, ver_pos} + 13'(i)) > 13'd4095);
    end
  end

  // Count stage
  logic        cnt_valid;
  logic [11:0] cnt_offset;
  logic [15:0] cnt_fail;
  logic [4:0]  cnt_length;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cnt_valid  <= 1'b0;
      cnt_offset <= '0;
      cnt_fail   <= '0;
    end else begin
      cnt_valid  <= ver_valid;
      cnt_offset <= ver_offset;
      cnt_fail   <= byte_fail;
    end
  end

  always_comb begin
    cnt_length = 5'd16;
    for (int i = 15; i >= 0; i--) begin
      if (cnt_fail[i]) begin
        cnt_length = 5'(i);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      match_valid  <= 1'b0;
      match_offset <= '0;
      match_length <= '0;
    end else begin
      match_valid  <= cnt_valid & (cnt_fail[3:0] == 4'd0);
      match_offset <= cnt_offset;
      match_length <= cnt_length;
    end
  end

endmodule
