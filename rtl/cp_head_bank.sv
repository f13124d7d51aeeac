// Head-table bank

module cp_head_bank #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  input  logic        req_valid,
  input  logic [6:0]  req_row,
  input  logic [3:0]  req_tag,
  input  logic [11:0] req_pos,
  input  logic        sector_first,
  input  logic        sector_parity,
  input  logic [2:0]  depth,

  output logic        cand_valid,
  output logic [1:0]  cand_lane,
  output logic [11:0] cand_pos,
  output logic [11:0] cand_offset,
  output logic        cand_far
);

  localparam int WAY_BITS = (WAYS > 4) ? 12 : 16;
  localparam logic [11:0] NO_POS = 12'hFFF;

  function automatic logic [63:0] empty_bucket();
    logic [63:0] bucket;
    bucket = '0;
    for (int i = 0; i < WAYS; i++) begin
      bucket[i*WAY_BITS +: 12] = NO_POS;
    end
    return bucket;
  endfunction

  localparam logic [63:0] EMPTY = empty_bucket();

  logic gclk;

  cp_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Bucket valid bits
  logic [127:0] bucket_valid;
  logic         req_bucket_valid;

  assign req_bucket_valid = bucket_valid[req_row] & ~sector_first;

  // Clear on the first beat of a sector, before its own insert is marked
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bucket_valid <= '0;
    end else begin
      bucket_valid <= (sector_first ? 128'd0 : bucket_valid) | (128'(req_valid) << req_row);
    end
  end

  // Lookup stage, macro read in flight
  logic        look_valid;
  logic [6:0]  look_row;
  logic [3:0]  look_tag;
  logic [11:0] look_pos;
  logic        look_parity;
  logic        look_bucket_valid;
  logic        look_hit_update;
  logic        look_hit_written;

  // Update stage, old bucket held and new bucket written
  logic        upd_valid;
  logic [6:0]  upd_row;
  logic [3:0]  upd_tag;
  logic [11:0] upd_pos;
  logic        upd_parity;
  logic [63:0] upd_bucket;

  // Offsets and position compares of each way, computed in the lookup stage
  logic [WAYS-1:0][11:0] upd_offset;
  logic [WAYS-1:0]       upd_before;
  logic [WAYS-1:0]       upd_far;

  // Last bucket written
  logic [63:0] wr_bucket;

  logic [63:0] ram_bucket;
  logic [63:0] old_bucket;
  logic [63:0] new_bucket;

  // Decide forwarding one beat ahead
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      look_valid        <= 1'b0;
      look_row          <= '0;
      look_tag          <= '0;
      look_pos          <= '0;
      look_parity       <= 1'b0;
      look_bucket_valid <= 1'b0;
      look_hit_update   <= 1'b0;
      look_hit_written  <= 1'b0;
    end else begin
      look_valid        <= req_valid;
      look_row          <= req_row;
      look_tag          <= req_tag;
      look_pos          <= req_pos;
      look_parity       <= sector_parity;
      look_bucket_valid <= req_bucket_valid;
      look_hit_update   <= look_valid & (look_row == req_row) & (look_parity == sector_parity);
      look_hit_written  <= upd_valid & (upd_row == req_row) & (upd_parity == sector_parity);
    end
  end

  cp_ram_2p u_ram (
    .wclk  (clk),
    .wen   (advance & upd_valid),
    .waddr (upd_row),
    .wdata (new_bucket),
    .rclk  (clk),
    .ren   (advance & req_valid),
    .raddr (req_row),
    .rdata (ram_bucket)
  );

  // Take the newest copy of the bucket
  always_comb begin
    if (look_hit_update) begin
      old_bucket = new_bucket;
    end else if (look_hit_written) begin
      old_bucket = wr_bucket;
    end else if (look_bucket_valid) begin
      old_bucket = ram_bucket;
    end else begin
      old_bucket = EMPTY;
    end
  end

  // Insert into way 0 and age the others
  always_comb begin
    new_bucket = '0;
    if (WAYS > 4) begin
      new_bucket[11:0] = upd_pos;
    end else begin
      new_bucket[15:0] = {upd_tag, upd_pos};
    end
    for (int i = 1; i < WAYS; i++) begin
      new_bucket[i*WAY_BITS +: WAY_BITS] = upd_bucket[(i-1)*WAY_BITS +: WAY_BITS];
    end
  end

  // Subtract and compare each way's position in the lookup stage, where the bucket arrives early, to keep them
  // off the update stage's pick
  logic [WAYS-1:0][11:0] look_offset;
  logic [WAYS-1:0]       look_before;
  logic [WAYS-1:0]       look_far;
  logic [11:0]           look_far_limit;

  assign look_far_limit = look_pos - 12'd32;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic [11:0] position;
      position       = old_bucket[i*WAY_BITS +: 12];
      look_offset[i] = look_pos - position;
      look_before[i] = (position < look_pos);
      look_far[i]    = (look_pos > 12'd32) & (position < look_far_limit);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      upd_valid  <= 1'b0;
      upd_row    <= '0;
      upd_tag    <= '0;
      upd_pos    <= '0;
      upd_parity <= 1'b0;
      upd_bucket <= '0;
      upd_offset <= '0;
      upd_before <= '0;
      upd_far    <= '0;
      wr_bucket  <= '0;
    end else begin
      upd_valid  <= look_valid;
      upd_row    <= look_row;
      upd_tag    <= look_tag;
      upd_pos    <= look_pos;
      upd_parity <= look_parity;
      upd_bucket <= old_bucket;
      upd_offset <= look_offset;
      upd_before <= look_before;
      upd_far    <= look_far;
      wr_bucket  <= new_bucket;
    end
  end

  // Qualify each way
  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0][11:0] way_pos;
  logic [WAYS-1:0][11:0] way_offset;
  logic [WAYS-1:0]       way_far;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      logic [3:0] tag;
      way_pos[i]    = upd_bucket[i*WAY_BITS +: 12];
      tag           = (WAYS > 4) ? upd_tag : upd_bucket[i*WAY_BITS+12 +: 4];
      way_offset[i] = upd_offset[i];
      way_far[i]    = upd_far[i];
      way_hit[i]    = upd_valid & (3'(i) < depth) & (way_pos[i] != NO_POS) & (tag == upd_tag) & upd_before[i];
    end
  end

  // Pick the first qualifying way
  logic [11:0] pick_pos;
  logic [11:0] pick_offset;
  logic        pick_far;

  always_comb begin
    pick_pos    = way_pos[0];
    pick_offset = way_offset[0];
    pick_far    = way_far[0];
    for (int i = WAYS - 1; i >= 0; i--) begin
      if (way_hit[i]) begin
        pick_pos    = way_pos[i];
        pick_offset = way_offset[i];
        pick_far    = way_far[i];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      cand_valid  <= 1'b0;
      cand_lane   <= '0;
      cand_pos    <= '0;
      cand_offset <= '0;
      cand_far    <= 1'b0;
    end else begin
      cand_valid  <= |way_hit;
      cand_lane   <= upd_pos[1:0];
      cand_pos    <= pick_pos;
      cand_offset <= pick_offset;
      cand_far    <= pick_far;
    end
  end

endmodule
