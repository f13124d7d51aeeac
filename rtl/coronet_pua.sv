// Coronet-PUA compression and program-unit assembler

module coronet_pua
  import cp_pkg::*;
#(
  parameter int WAYS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_unit,
  input  logic        rst_unit_n,

  input  logic        sec_valid,
  output logic        sec_ready,
  input  logic [31:0] sec_data,
  input  logic        sec_last,
  input  logic        sec_cfg,
  input  logic [39:0] sec_lba,

  output logic        map_valid,
  output logic [95:0] map_data,

  output logic        unit_valid,
  input  logic        unit_ready,
  output logic [63:0] unit_data,
  output logic        unit_last,
  output logic        unit_abort,

  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Either reset pin resets both domains
  logic reset_pins_n;
  logic core_rst_n;
  logic unit_rst_n;
  logic core_port_rst_n;
  logic unit_port_rst_n;

  assign reset_pins_n = rst_core_n & rst_unit_n;

  // The core reset's port branch closes sec_ready and map_valid
  cp_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_a_n    (reset_pins_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  // The unit reset's port branch closes unit_valid
  cp_reset_sync u_unit_reset (
    .clk        (clk_unit),
    .rst_a_n    (reset_pins_n),
    .scan_mode  (scan_mode),
    .rst_n_out  (unit_rst_n),
    .port_rst_n (unit_port_rst_n)
  );

  // Ingress, hash and byte window
  logic              advance;
  logic              pack_stall;
  logic              pack_marker;
  logic [3:0]        hash_valid;
  logic [3:0][8:0]   hash_bucket;
  logic [3:0][3:0]   hash_tag;
  logic              bank_first;
  logic [9:0]        bank_word;
  logic              bank_parity;
  logic [2:0]        bank_depth;
  logic              lane_row_done;
  logic              lane_enable;
  logic [127:0]      hist_row;
  logic [7:0]        hist_index;
  logic [407:0]      verify_window;
  logic [9:0]        verify_word;
  logic              res_data;
  logic              res_marker;
  logic [9:0]        res_word;
  logic              res_first;
  logic              res_last;
  cp_desc_t          res_desc;
  logic [31:0]       res_bytes;

  cp_ingress #(
    .WAYS (WAYS)
  ) u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .sec_valid     (sec_valid),
    .sec_ready     (sec_ready),
    .sec_data      (sec_data),
    .sec_last      (sec_last),
    .sec_cfg       (sec_cfg),
    .sec_lba       (sec_lba),
    .pack_stall    (pack_stall),
    .pack_marker   (pack_marker),
    .advance       (advance),
    .hash_valid    (hash_valid),
    .hash_bucket   (hash_bucket),
    .hash_tag      (hash_tag),
    .bank_first    (bank_first),
    .bank_word     (bank_word),
    .bank_parity   (bank_parity),
    .bank_depth    (bank_depth),
    .lane_row_done (lane_row_done),
    .lane_enable   (lane_enable),
    .hist_row      (hist_row),
    .hist_index    (hist_index),
    .verify_window (verify_window),
    .verify_word   (verify_word),
    .res_data      (res_data),
    .res_marker    (res_marker),
    .res_word      (res_word),
    .res_first     (res_first),
    .res_last      (res_last),
    .res_desc      (res_desc),
    .res_bytes     (res_bytes)
  );

  // Crossbar between positions, banks and lanes
  logic [3:0]       bank_valid;
  logic [3:0][6:0]  bank_row;
  logic [3:0][3:0]  bank_tag;
  logic [3:0][1:0]  bank_lane;
  logic [3:0]       cand_valid;
  logic [3:0][1:0]  cand_lane;
  logic [3:0][11:0] cand_pos;
  logic [3:0][11:0] cand_offset;
  logic [3:0]       cand_far;
  logic [3:0]       lane_valid;
  logic [3:0][11:0] lane_pos;
  logic [3:0][11:0] lane_offset;
  logic [3:0]       lane_far;

  cp_xbar u_xbar (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .hash_valid  (hash_valid),
    .hash_bucket (hash_bucket),
    .hash_tag    (hash_tag),
    .bank_valid  (bank_valid),
    .bank_row    (bank_row),
    .bank_tag    (bank_tag),
    .bank_lane   (bank_lane),
    .cand_valid  (cand_valid),
    .cand_lane   (cand_lane),
    .cand_pos    (cand_pos),
    .cand_offset (cand_offset),
    .cand_far    (cand_far),
    .lane_valid  (lane_valid),
    .lane_pos    (lane_pos),
    .lane_offset (lane_offset),
    .lane_far    (lane_far)
  );

  // Head-table banks
  for (genvar b = 0; b < 4; b++) begin : u_bank
    cp_head_bank #(
      .WAYS (WAYS)
    ) u_head (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .advance       (advance),
      .req_valid     (bank_valid[b]),
      .req_row       (bank_row[b]),
      .req_tag       (bank_tag[b]),
      .req_pos       ({bank_word, bank_lane[b]}),
      .sector_first  (bank_first),
      .sector_parity (bank_parity),
      .depth         (bank_depth),
      .cand_valid    (cand_valid[b]),
      .cand_lane     (cand_lane[b]),
      .cand_pos      (cand_pos[b]),
      .cand_offset   (cand_offset[b]),
      .cand_far      (cand_far[b])
    );
  end

  // Match lanes
  logic [3:0]       res_match_valid;
  logic [3:0][11:0] res_match_offset;
  logic [3:0][4:0]  res_match_length;

  for (genvar k = 0; k < 4; k++) begin : u_lane
    cp_match_lane #(
      .LANE (k)
    ) u_match (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .advance       (advance),
      .cand_valid    (lane_valid[k]),
      .cand_pos      (lane_pos[k]),
      .cand_offset   (lane_offset[k]),
      .cand_far      (lane_far[k]),
      .row_done      (lane_row_done),
      .beat_enable   (lane_enable),
      .hist_row      (hist_row),
      .hist_index    (hist_index),
      .verify_window (verify_window[8*k +: 384]),
      .verify_word   (verify_word),
      .match_valid   (res_match_valid[k]),
      .match_offset  (res_match_offset[k]),
      .match_length  (res_match_length[k])
    );
  end

  // Token encoder
  logic        enc_valid;
  logic [63:0] enc_bits;
  logic [6:0]  enc_nbits;
  logic        enc_first;
  logic        enc_last;
  logic        enc_marker;
  cp_desc_t    enc_desc;

  cp_token_enc u_enc (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .res_data         (res_data),
    .res_marker       (res_marker),
    .res_word         (res_word),
    .res_first        (res_first),
    .res_last         (res_last),
    .res_desc         (res_desc),
    .res_bytes        (res_bytes),
    .res_match_valid  (res_match_valid),
    .res_match_offset (res_match_offset),
    .res_match_length (res_match_length),
    .enc_valid        (enc_valid),
    .enc_bits         (enc_bits),
    .enc_nbits        (enc_nbits),
    .enc_first        (enc_first),
    .enc_last         (enc_last),
    .enc_marker       (enc_marker),
    .enc_desc         (enc_desc)
  );

  // Packer and map records
  logic        fifo_wr_en;
  logic [63:0] fifo_wr_data;
  logic        fifo_wr_last;
  logic        fifo_wr_full;
  logic        rec_valid;
  logic [95:0] rec_data;

  cp_packer u_packer (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .enc_valid    (enc_valid),
    .enc_bits     (enc_bits),
    .enc_nbits    (enc_nbits),
    .enc_first    (enc_first),
    .enc_last     (enc_last),
    .enc_marker   (enc_marker),
    .enc_desc     (enc_desc),
    .pack_stall   (pack_stall),
    .pack_marker  (pack_marker),
    .fifo_wr_en   (fifo_wr_en),
    .fifo_wr_data (fifo_wr_data),
    .fifo_wr_last (fifo_wr_last),
    .fifo_wr_full (fifo_wr_full),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data)
  );

  cp_map_delta u_map (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .map_valid  (map_valid),
    .map_data   (map_data)
  );

  // Unit FIFO and output port
  logic        fifo_rd_en;
  logic        fifo_rd_valid;
  logic [63:0] fifo_rd_data;
  logic        fifo_rd_last;

  cp_unit_fifo u_fifo (
    .wclk     (clk_core),
    .wrst_n   (core_rst_n),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_last  (fifo_wr_last),
    .wr_full  (fifo_wr_full),
    .rclk     (clk_unit),
    .rrst_n   (unit_rst_n),
    .rd_en    (fifo_rd_en),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data),
    .rd_last  (fifo_rd_last),
    .scan_en  (scan_en)
  );

  cp_unit_out u_out (
    .clk        (clk_unit),
    .rst_n      (unit_rst_n),
    .port_rst_n (unit_port_rst_n),
    .rd_en      (fifo_rd_en),
    .rd_valid   (fifo_rd_valid),
    .rd_data    (fifo_rd_data),
    .rd_last    (fifo_rd_last),
    .unit_valid (unit_valid),
    .unit_ready (unit_ready),
    .unit_data  (unit_data),
    .unit_last  (unit_last),
    .unit_abort (unit_abort)
  );

endmodule
