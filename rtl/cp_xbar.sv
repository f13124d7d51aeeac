// Head-table crossbar

module cp_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  input  logic [3:0]       hash_valid,
  input  logic [3:0][8:0]  hash_bucket,
  input  logic [3:0][3:0]  hash_tag,

  output logic [3:0]       bank_valid,
  output logic [3:0][6:0]  bank_row,
  output logic [3:0][3:0]  bank_tag,
  output logic [3:0][1:0]  bank_lane,

  input  logic [3:0]       cand_valid,
  input  logic [3:0][1:0]  cand_lane,
  input  logic [3:0][11:0] cand_pos,
  input  logic [3:0][11:0] cand_offset,
  input  logic [3:0]       cand_far,

  output logic [3:0]       lane_valid,
  output logic [3:0][11:0] lane_pos,
  output logic [3:0][11:0] lane_offset,
  output logic [3:0]       lane_far
);

  logic gclk;

  cp_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Grant each bank to its lowest requesting position
  logic [3:0]       grant_valid;
  logic [3:0][1:0]  grant_lane;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      grant_valid[bank] = 1'b0;
      grant_lane[bank]  = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (hash_valid[k] && hash_bucket[k][1:0] == 2'(bank)) begin
          grant_valid[bank] = 1'b1;
          grant_lane[bank]  = 2'(k);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_row   <= '0;
      bank_tag   <= '0;
      bank_lane  <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_valid[bank] <= grant_valid[bank];
        bank_row[bank]   <= hash_bucket[grant_lane[bank]][8:2];
        bank_tag[bank]   <= hash_tag[grant_lane[bank]];
        bank_lane[bank]  <= grant_lane[bank];
      end
    end
  end

  // Return each candidate to the lane of its position
  always_comb begin
    lane_valid  = '0;
    lane_pos    = '0;
    lane_offset = '0;
    lane_far    = '0;
    for (int k = 0; k < 4; k++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (cand_valid[bank] && cand_lane[bank] == 2'(k)) begin
          lane_valid[k]  = 1'b1;
          lane_pos[k]    = lane_pos[k] | cand_pos[bank];
          lane_offset[k] = lane_offset[k] | cand_offset[bank];
          lane_far[k]    = lane_far[k] | cand_far[bank];
        end
      end
    end
  end

endmodule
