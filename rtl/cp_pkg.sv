// Shared types and beat counts

package cp_pkg;

  // Sector descriptor
  typedef struct packed {
    logic [39:0] lba;
    logic        enable;
    logic [2:0]  depth;
    logic [3:0]  cw_size;
    logic [3:0]  cw_count;
    logic        bad;
  } cp_desc_t;

  // Beats of each front stage, counted from the word entering the byte window
  localparam int unsigned CP_HASH_BEATS = 2;
  localparam int unsigned CP_XBAR_BEATS = 1;
  localparam int unsigned CP_BANK_BEATS = 3;
  localparam int unsigned CP_LANE_BEATS = 3;
  localparam int unsigned CP_FRONT_BEATS = CP_HASH_BEATS + CP_XBAR_BEATS + CP_BANK_BEATS + CP_LANE_BEATS;

  // Beats the encoder and packer need to empty after the last result
  localparam int unsigned CP_BACK_BEATS = 16;

  // Drain beats issued after a sector end or a flush marker. They are only
  // spent while no sector word is waiting, so a generous count costs no rate.
  localparam int unsigned CP_DRAIN_BEATS = CP_FRONT_BEATS + CP_BACK_BEATS;

endpackage
